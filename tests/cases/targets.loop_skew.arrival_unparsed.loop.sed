0,/^path /s/ derate \([0-9.]*\)$/ derate \1 ps/
