#!/usr/bin/env bash
# ==============================================================================
# setup_platform.sh      run-time ASAP7 platform without the withdrawn macro
# ==============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7
platform=$root/build/platform/asap7
withdrawn=fakeram7_256x256

# ------------------------------------------------------------------------------
# Fresh copy of the kit platform
# ------------------------------------------------------------------------------

[ -d "$kit" ] || { echo "setup_platform: $kit not found" >&2; exit 1; }
rm -rf "$platform"
mkdir -p "$(dirname "$platform")"
cp -r "$kit" "$platform"
chmod -R u+w "$platform"

# ------------------------------------------------------------------------------
# Withdrawn macro views
# ------------------------------------------------------------------------------

find "$platform" -type f -name "$withdrawn.*" -print -delete

# Configuration lines that still name it
for file in $(grep -rlI "$withdrawn" "$platform" || true); do
    echo "$file: dropped $(grep -c "$withdrawn" "$file") line(s)"
    sed -i "/$withdrawn/d" "$file"
done

# A binary file that still names the macro cannot be edited line by line.
if left=$(grep -rl "$withdrawn" "$platform"); then
    echo "setup_platform: $withdrawn still named in:" >&2
    echo "$left" >&2
    exit 1
fi

echo "setup_platform: $platform ready without $withdrawn"
