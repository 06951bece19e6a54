#!/usr/bin/env bash
# Patched copy of the release 1.0 sources for a later release: the patches are applied in
# the order given (release 1.1: eco/mask_spread.patch; release 1.2.1: then eco/core_reset_handshake.patch)

set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: scripts/patched_source.sh FOLDER PATCH..." >&2
  exit 2
fi
folder=$1
shift
root=$PWD
name=$(basename "$folder")

# Copy the sources that the patches touch or that the bench and the four-state check read
echo "$name: copying the release 1.0 sources to $folder/src"
rm -rf "$folder/src"
mkdir -p "$folder/src/scripts"
cp -r rtl tb model tests design.json "$folder/src/"
cp scripts/four_state.sh "$folder/src/scripts/"
find "$folder/src" -name __pycache__ -prune -exec rm -rf {} +

# Apply the changes in release order, failing on any hunk that does not apply exactly
for patch_file in "$@"; do
  echo "$name: applying $patch_file"
  (cd "$folder/src" && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet < "$root/$patch_file")
done

# Point the design description at the copy, since sign-off runs from the project root
echo "$name: writing $folder/design.json"
python3 - "$folder" <<'PYTHON'
import json
import sys

folder = sys.argv[1]
source = f"{folder}/src"
with open(f"{source}/design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["inc"] = [f"{source}/{name}" for name in design["inc"]]
design["model"] = f"{source}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{source}/{name}" for name in bench["files"]]
bench["inc"] = [f"{source}/{name}" for name in bench["inc"]]
bench["data"] = [f"{source}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={source}/tests/cases/" for entry in bench["plusargs"]]
with open(f"{folder}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

# Record the patched RTL alone, so that a bench change does not start synthesis again
(cd "$folder/src" && sha256sum rtl/*.sv) > "$folder/rtl.sha256"
echo "$name: done"
