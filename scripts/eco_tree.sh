#!/usr/bin/env bash
# Release 1.1's copy of the tree: release 1.0's files that the change touches or that its synthesis
# and bench read, then each patch of eco/ in name order, applied with no fuzz, and a design file
# whose every path lies inside the copy. A patch that does not apply fails the script.
#
#   scripts/eco_tree.sh TREE PATCH...
#
# The copy is made in a scratch folder beside TREE and then synced by content, so that a file
# whose content did not change keeps its date.
set -euo pipefail

tree=${1:?usage: eco_tree.sh TREE PATCH...}
shift
[ $# -gt 0 ] || { echo "eco_tree: FAIL no patch given"; exit 1; }
command -v patch >/dev/null || { echo "eco_tree: FAIL patch is not installed"; exit 1; }

inputs=(rtl tb flow constraints doc/interface.rst design.json)
scratch="${tree%/}.scratch"
rm -rf "$scratch"
mkdir -p "$scratch"
for path in "${inputs[@]}"; do
  [ -e "$path" ] || { echo "eco_tree: FAIL $path is missing"; exit 1; }
  cp -r --parents "$path" "$scratch/"
done

for p in "$@"; do
  [ -f "$p" ] || { echo "eco_tree: FAIL $p is missing"; exit 1; }
  if ! out=$(patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- -d "$scratch" < "$p" 2>&1); then
    echo "$out"
    echo "eco_tree: FAIL $p does not apply with no fuzz"
    exit 1
  fi
  echo "$out" | sed "s|^|eco_tree: $(basename "$p"): |"
done

python3 scripts/eco_design.py design.json "$tree" > "$scratch/design.json.new"
mv "$scratch/design.json.new" "$scratch/design.json"

mkdir -p "$tree"
rsync -rc --delete "$scratch/" "$tree/"
rm -rf "$scratch"
echo "eco_tree: $# patches applied, copy in $tree"
