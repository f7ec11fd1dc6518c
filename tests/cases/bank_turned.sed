# bank_turned.sed : turns south bank r2 c1 from MX to R0
s/^\(    - [^ ]*u_bank_r2_c1[^ ]* fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/
