#!/bin/sh
set -u

model=$1
name=$2
message=$3
edit=$4

dir=$BUILD/failures/$name
mkdir -p "$dir"
sed "$edit" "$model.m" > "$dir/$model.m"
if cmp -s "$model.m" "$dir/$model.m"; then
  echo "$name: the edit changed nothing in $model.m"
  exit 1
fi

rumur $RUMUR_FLAGS --output "$dir/$model.c" "$dir/$model.m" > /dev/null || exit 1
cc $CFLAGS -o "$dir/$model" "$dir/$model.c" -lpthread || exit 1

"$dir/$model" > "$dir/$model.log"
status=$?
if [ $status -eq 0 ] || ! grep -A 2 'error trace for' "$dir/$model.log" | grep -qF "$message"; then
  echo "$name: expected the error \"$message\", see $dir/$model.log"
  exit 1
fi
echo "$name: failed as expected ($message)"
