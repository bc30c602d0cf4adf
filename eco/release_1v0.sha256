7e1b0d8ce8132ea55e09a457950ac6899d4bc0b4640e4a32d4bfc06ecec8e53d  6_final.def
70e3104d68cbb82bcef7a76ad883a3c6887bd98c039def62a8e08df3be51095f  6_final.v
