#!/bin/bash
# Source tree of an ECO level

# Copy the frozen sources and apply the patches of each folder in the order
# given, each folder's in name order. The copy's design description is then
# rebased onto the tree, so that signoff, run from the project's root, reads
# the patched RTL and bench.
set -euo pipefail
usage="usage: eco_tree.sh TREE PATCH_FOLDER... | eco_tree.sh --links TREE"
root=$(pwd)

# Point the tree's flow and scripts at this checkout
# A link is replaced by a rename, so that a tool running in the tree never
# finds it missing.
link_checkout() {
  local tree=$1 name
  for name in flow scripts; do
    if [ "$(readlink "$tree/$name")" != "$root/$name" ]; then
      ln -sfn "$root/$name" "$tree/$name.link"
      mv -T "$tree/$name.link" "$tree/$name"
      echo "eco_tree: $tree/$name points to $root/$name"
    fi
  done
}

if [ "${1:-}" = "--links" ]; then
  tree=${2:?$usage}
  if [ ! -f "$tree/design.rebased.json" ]; then
    echo "eco_tree: $tree is not built" >&2
    exit 1
  fi
  link_checkout "$tree"
  exit 0
fi
tree=${1:?$usage}
shift
if [ $# -eq 0 ]; then
  echo "$usage" >&2
  exit 1
fi

# Collect the patches, failing on a folder without any
shopt -s nullglob
export LC_COLLATE=C
patches=()
for folder in "$@"; do
  found=("${folder%/}"/*.patch)
  if [ ${#found[@]} -eq 0 ]; then
    echo "eco_tree: no patch in $folder" >&2
    exit 1
  fi
  patches+=("${found[@]}")
done

# Replace the sources and keep the tree's build, whose stages are stamped by
# the content of their own inputs
# The copies keep their dates, so that the tree's views are not redone only
# because the tree was copied again.
echo "eco_tree: building $tree"
mkdir -p "$tree"
rm -rf "$tree"/{rtl,tb,tests,model,constraints,design.json,design.rebased.json,flow,scripts}
cp -r --preserve=timestamps rtl tb tests model constraints design.json "$tree"/
link_checkout "$tree"

# Apply each patch, failing on any hunk that does not apply cleanly
for patch in "${patches[@]}"; do
  echo "eco_tree: applying $patch"
  patch -d "$tree" -p1 --forward --batch --no-backup-if-mismatch -F0 < "$patch"
done

# Rebase the design description onto the tree
python3 - "$tree" <<'PYTHON'
import json
import sys

tree = sys.argv[1].rstrip("/")
with open(f"{tree}/design.json") as stream:
    design = json.load(stream)

def rebase(path):
    return f"{tree}/{path}"

design["files"] = [rebase(path) for path in design["files"]]
design["inc"] = [rebase(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [rebase(path) for path in bench[key]]
design["model"] = rebase(design["model"])
for macro in design["macros"]:
    macro["model"] = rebase(macro["model"])
design["flow"]["sdc"] = [rebase(path) for path in design["flow"]["sdc"]]

with open(f"{tree}/design.rebased.json", "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
PYTHON
echo "eco_tree: done"
