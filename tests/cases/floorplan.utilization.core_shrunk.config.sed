s/^export CORE_AREA = .*/export CORE_AREA = 1.080 1.080 80.028 55.080/
