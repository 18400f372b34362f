# The setup arc of cfg_tbl_dim for a falling input 50 ps later along its first row (0 ps clock slew).
# The port is not the worst of its group, so only the check of each arc sees it.
import re
import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("cfg_tbl_dim")')
setup = re.compile(r"timing_type\s*:\s*\"?setup_rising").search(text, pin).start()
table = text.index("fall_constraint", setup)
row = re.compile(r'values\("([^"]*)"').search(text, table)
later = ",".join(f"{float(value) + 50:g}" for value in row.group(1).split(","))
open(sys.argv[2], "w").write(text[:row.start(1)] + later + text[row.end(1):])
