--- a/tb/run.sh
+++ b/tb/run.sh
@@ -24,6 +24,7 @@
   "+test=axi"
   "+test=repair"
   "+test=random +seed=7"
+  "+test=link_event"
 )
 
 # $1 top, $2 folder, then the files
@@ -93,13 +94,33 @@
 # BAD INPUTS
 # A case is a sed script for one file of the RTL or the benches, named on its line "# file:". The
 # bench built with the edited copy must fail with an error line that holds the text of its line
-# "# expect:". Cases of the top-level bench give their run on a line "# run:".
+# "# expect:". Cases of the top-level bench give their run on a line "# run:". Cases named
+# eco_xcheck.* run the four-state reset check instead, with +order=both unless "# run:" says otherwise.
+xcheck_case() {
+  local name=$1 file=$2 edited=$3 folder=$4 expect=$5 args=$6
+  if [ -z "${FOUR_STATE_SIM:-}" ]; then
+    echo "NOT CAUGHT $name, FOUR_STATE_SIM is not set"
+    return 1
+  fi
+  for source in "${rtl[@]}" "${models[@]}" tb/reset_x_tb.sv; do
+    if [ "$source" = "$file" ]; then echo "$edited"; else echo "$source"; fi
+  done > $folder/reset_x.f
+  $FOUR_STATE_SIM -f $folder/reset_x.f --top reset_x_tb ${args:-+order=both} > $folder/run.log 2>&1
+  local line=$(grep -F -m 1 -- "$expect" $folder/run.log)
+  if grep -q 'BENCH FAIL' $folder/run.log && [ -n "$line" ]; then
+    echo "caught $name: $line"
+  else
+    echo "NOT CAUGHT $name, see $folder/run.log"
+    return 1
+  fi
+}
+
 run_cases() {
   local selected=("$@")
   local missed=0
   local count=0
   shopt -s nullglob
-  for case in tests/cases/bench.*.sed tests/cases/mesh.*.sed; do
+  for case in tests/cases/bench.*.sed tests/cases/mesh.*.sed tests/cases/eco_bench.*.sed tests/cases/eco_xcheck.*.sed; do
     local name=$(basename $case .sed)
     if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then continue; fi
     local file=$(sed -n 's/^# file: //p' $case)
@@ -123,6 +144,10 @@
       missed=$((missed + 1))
       continue
     fi
+    if [[ $name == eco_xcheck.* ]]; then
+      xcheck_case $name $file $edited $folder "$expect" "$args" || missed=$((missed + 1))
+      continue
+    fi
     for source in "${rtl[@]}" "${models[@]}" model/rtr_model_pkg.sv tb/rtr_bench_pkg.sv tb/$top.sv; do
       if [ "$source" = "$file" ]; then files+=("$edited"); else files+=("$source"); fi
     done
