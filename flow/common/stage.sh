#!/bin/sh
# stage.sh DIR STAGE "INPUTS" "OUTPUTS" COMMAND...
set -eu

dir=$1
stage=$2
inputs=$3
outputs=$4
shift 4

mkdir -p "$dir/logs"
stamp="$dir/$stage.stamp"

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$stage: missing input $file" >&2
    exit 1
  fi
done

# Earlier stages enter through their stamps, so a stage reruns when the content that
# it reads changes, whatever the file dates say.
hash=$( { sha256sum $inputs | cut -d' ' -f1; echo "$*"; } | sha256sum | cut -d' ' -f1)

current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || current=no
for file in $outputs; do
  [ -f "$file" ] || current=no
done
if [ $current = yes ]; then
  echo "$stage: up to date"
  exit 0
fi

rm -f "$stamp"
log="$dir/logs/$stage.log"
echo "$stage: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 20 "$log" >&2
  echo "$stage: failed" >&2
  exit 1
fi
for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "$stage: $file was not written" >&2
    exit 1
  fi
done
end=$(date +%s)
echo "$stage $((end - start)) s" >> "$dir/logs/runtimes.txt"
echo "$hash" > "$stamp"
echo "$stage: done in $((end - start)) s"
