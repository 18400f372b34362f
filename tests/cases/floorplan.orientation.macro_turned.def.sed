0,/fakeregfile_32x46 + [A-Z]* ( [0-9]* [0-9]* ) FN ;/s/\(fakeregfile_32x46 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/\1 E ;/
