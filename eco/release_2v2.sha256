d185fcd2ed9c551952f60923aedcd385627fbff0526f0f1d198e742021874892  6_final.def
2fd7c76aba6bd3a4e0b62d57521e72179731ec1177aa8273c0b9ac14a3f09324  6_final.v
