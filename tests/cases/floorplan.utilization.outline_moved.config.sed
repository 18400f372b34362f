s/^export DIE_AREA = .*/export DIE_AREA = 0 0 140.022 96.390/
