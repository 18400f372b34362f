# A comment line added to the partition's abstract, which changes nothing that the other rules read,
# so that only the comparison with release 1.1's digests can see it.
1a # edited after release 1.1
