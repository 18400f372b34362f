# An antenna statement in one pin of the partition's abstract. The pins rule's reader does not know
# it, and must fail rather than pass over the line.
/^  PIN cfg_connect\[1\]$/,/^  END cfg_connect\[1\]$/{
/^    USE SIGNAL ;$/a\
    ANTENNAGATEAREA 0.0117 LAYER M4 ;
}
