5b6d22a080cd5e340083807d7d53d4cde67a7593989f0dd89832ba936cc7fb22  6_final.def
70e3104d68cbb82bcef7a76ad883a3c6887bd98c039def62a8e08df3be51095f  6_final.v
