1bee2caa1e8ae7f41bea02d64dd7d34f5d1962b2e3a16b6191b6cf8ab34e1fe1  6_final.def
d321eaed773b331c6e2e5c1f9e52cc8fb3a71581751f5ce687718cfe074b64c0  6_final.v
