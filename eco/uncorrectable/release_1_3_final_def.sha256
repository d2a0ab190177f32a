# SHA-256 of release 1.3's final DEF from run r49, the release run of commit 7213408, written by make release-base-checksum
6ca0f9fb8c38cdcb738457cf1e21f8bbf0520d8d1a57e8496efd83826e867989  6_final.def
