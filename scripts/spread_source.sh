#!/usr/bin/env bash
# Patched copy for release 1.1

set -euo pipefail

if [[ $# -ne 1 ]]; then
  echo "usage: scripts/spread_source.sh FOLDER" >&2
  exit 2
fi
folder=$1
patch_file=$PWD/eco/mask_spread.patch

# Copy the sources that the patch touches or that the bench and the four-state check read
echo "spread_source: copying the release 1.0 sources to $folder/src"
rm -rf "$folder/src"
mkdir -p "$folder/src/scripts"
cp -r rtl tb model tests design.json "$folder/src/"
cp scripts/four_state.sh "$folder/src/scripts/"
find "$folder/src" -name __pycache__ -prune -exec rm -rf {} +

# Apply the change, failing on any hunk that does not apply exactly
echo "spread_source: applying eco/mask_spread.patch"
(cd "$folder/src" && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet < "$patch_file")

# Point the design description at the copy, since sign-off runs from the project root
echo "spread_source: writing $folder/design.json"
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
echo "spread_source: done"
