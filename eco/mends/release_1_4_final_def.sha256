# SHA-256 of release 1.4's final DEF from run r55, the release run of commit f3bbda8 (trial r52 gave the same), copied from its run record
efd6cae1bafe08056a80d59df42f9582e202d2ff4a093ad6591024e43ae214fd  6_final.def
