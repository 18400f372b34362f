# The fast corner's file takes the reference register that the slow corner's file names.
import re
import sys

pattern = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
fast = open(sys.argv[1]).read()
slow = open(sys.argv[1].replace("_fast.sdc", "_slow.sdc")).read()
register = pattern.search(slow).group(1)
open(sys.argv[2], "w").write(pattern.sub(lambda found: f"-reference_pin [get_pins {{{register}}}]", fast))
