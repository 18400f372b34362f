s/\(fakeregfile_32x46 + [A-Z]* ( [0-9]* [0-9]* )\) N ;/\1 TURN ;/
s/\(fakeregfile_32x46 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
s/\(fakeregfile_32x46 + [A-Z]* ( [0-9]* [0-9]* )\) TURN ;/\1 FN ;/
