#!/usr/bin/env bash
# ==============================================================================
# check_withdrawn.sh      no netlist, LEF or GDS names the withdrawn macro
# ==============================================================================
set -uo pipefail

withdrawn=fakeram7_256x256

if [ $# -eq 0 ]; then
    echo "usage: check_withdrawn.sh FILE..." >&2
    exit 1
fi

# Layout cell names, read with KLayout
gds_names() {
    "${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}" - "$1" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.each_cell():
    print(cell.name)
EOF
}

failed=0
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $file: missing"
        failed=1
        continue
    fi

    case "$file" in
        *.gds|*.gds.gz|*.gdsii|*.oas)
            if ! names=$(gds_names "$file"); then
                echo "FAIL $file: layout could not be read"
                failed=1
                continue
            fi
            hits=$(grep -c "$withdrawn" <<<"$names")
            ;;
        *)
            hits=$(grep -c "$withdrawn" "$file")
            ;;
    esac

    if [ "$hits" -gt 0 ]; then
        echo "FAIL $file: names $withdrawn ($hits)"
        failed=1
    else
        echo "ok   $file"
    fi
done

exit $failed
