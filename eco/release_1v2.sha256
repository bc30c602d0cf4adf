74d5b141ec46edec6e13195f8d8eac7dc6f2f156aeaf6de4c11d9cd2f0e85a6b  6_final.def
500328023ed6b214ecf190896b3122f2ccffdaaa8fdfd3ec518da3518f7e7371  6_final.v
