a7b43c041b907c9814064459c0b1c9692376371702e9583f74fc9585edc305b3  6_final.def
7ac9102fa32c6563569522d89186f90cb955d98231c66af47b7f21353c615d6c  6_final.v
