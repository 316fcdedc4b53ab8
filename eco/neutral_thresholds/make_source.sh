#!/bin/bash
# Copy of the release 1.0 sources with the release 1.1 patches applied
#
# usage: make_source.sh OUT_DIR [rtl]

set -euo pipefail
out=$1
only=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
relative=${out#"$root"/}

rm -rf "$out"
mkdir -p "$out/doc"

# The RTL alone, for synthesis
if [ "$only" = rtl ]; then
  cp -r "$root/rtl" "$out/"
  patch --no-backup-if-mismatch -s -p1 -d "$out" < "$here/rtl.patch"
  echo "make_source: ${relative} holds the release 1.1 RTL"
  exit 0
fi

cp -r "$root/rtl" "$root/tb" "$root/model" "$root/tests" "$root/design.json" "$out/"
cp "$root/doc/spec.rst" "$out/doc/"

for name in rtl model bench cases checks; do
  patch --no-backup-if-mismatch -s -p1 -d "$out" < "$here/$name.patch"
done

# Sign-off reads the design's paths from the project's root.
python3 - "$out/design.json" "$relative" <<'EOF'
import json
import sys

path, prefix = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{prefix}/{name}" for name in design["bench"]["data"]]
design["spec"] = f"{prefix}/{design['spec']}"
design["model"] = f"{prefix}/{design['model']}"
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF
echo "make_source: $relative holds release 1.1"
