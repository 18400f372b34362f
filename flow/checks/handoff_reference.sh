#!/usr/bin/env bash
# Writes the SHA-256 digests of the partition's hand-off files as make builds them from a clean
# checkout of a release commit, for the hand-off's check that a later release delivers them
# unchanged. The partition's files are its GDS, abstract, netlist, SPEF, three Liberty views and six
# plain SDC files. The digests are those of flow/checks/handoff_files.py of this checkout, which
# leaves the GDS's dates out.
# usage: flow/checks/handoff_reference.sh COMMIT OUTPUT
set -euo pipefail
commit=$1
output=$(realpath -m "$2")
root=$(git rev-parse --show-toplevel)
work=$(mktemp -d /var/tmp/handoff_reference.XXXXXX)
trap 'rm -rf "$work"' EXIT

git clone --quiet "$root" "$work/src"
git -C "$work/src" checkout --quiet "$commit"
mkdir -p "$work/build"
ln -s "$work/build" "$work/src/build"

names=(rtr_port.gds rtr_port.lef rtr_port.v rtr_port.spef)
for corner in slow fast typ; do
  names+=("rtr_port_$corner.lib")
  for mode in func shift; do
    names+=("rtr_port_${mode}_$corner.sdc")
  done
done
make -C "$work/src" --no-print-directory THREADS="${THREADS:-8}" final-rtr_port views-rtr_port \
  "${names[@]/#/build/handoff/rtr_port/}" > "$work/make.log" 2>&1 \
  || { tail -30 "$work/make.log"; echo "the hand-off files of $commit could not be built"; exit 1; }

{
  echo "# SHA-256 of the partition's hand-off files built from a clean checkout of $commit"
  echo "# written by flow/checks/handoff_reference.sh $commit"
  python3 "$root/flow/checks/handoff_files.py" --digest "${names[@]/#/$work/build/handoff/rtr_port/}"
} > "$output.part"
mv "$output.part" "$output"
echo "wrote $output with ${#names[@]} digests"
