#!/usr/bin/env bash
# ==============================================================================
# part_sources.sh      bench defines and macro models of a part
# ==============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath -m "${PART_DESIGN:-$root/design.json}")
folder=${1:?usage: part_sources.sh FOLDER}

[ -f "$design" ] || { echo "part_sources: $design not found" >&2; exit 1; }
mkdir -p "$folder"

# Prints the files that a netlist run reads ahead of the netlist: a header
# with the bench defines of the part's design description, which select the
# device under test, and the model of each of the part's macros.
python3 - "$design" "$root" "$(realpath "$folder")" <<'EOF'
import json
import os
import sys

design_file, root, folder = sys.argv[1:]
with open(design_file) as handle:
    design = json.load(handle)

header = os.path.join(folder, "part_defines.svh")
with open(header, "w") as handle:
    for name, value in design["bench"].get("defines", {}).items():
        handle.write(f"`define {name} {value}\n")
print(header)

if not design.get("macros"):
    sys.exit(f"part_sources: no macros in {design_file}")
for macro in design["macros"]:
    model = os.path.join(root, "tb", "models", macro + ".sv")
    if not os.path.isfile(model):
        sys.exit(f"part_sources: no model {model} for the macro {macro}")
    print(model)
EOF
