#!/usr/bin/env bash
# Lay out the patched copy of the design: release 1.0.1's RTL and bench with
# the release 1.1 patches applied, and a design description that names them.
# Usage: eco/flow/patch_src.sh OUT_DIR

set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:?usage: patch_src.sh OUT_DIR}

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out"/
for patch in eco/rtl.patch eco/tb.patch; do
    [ -f "$patch" ] || continue
    echo "patch_src: applying $patch"
    patch -p1 --quiet --no-backup-if-mismatch -d "$out" < "$patch"
done
rej=$(find "$out" -name '*.rej' | head -1)
[ -z "$rej" ] || { echo "patch_src: rejected hunks in $rej" >&2; exit 1; }

# Name the patched files from the project's root
sed "s#^rtl/#$out/rtl/#" rtl/files.f > "$out/rtl/files.f"
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{out}/{name}" if name.startswith(("rtl/", "tb/")) else name for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{out}/{name}" if name.startswith(("rtl/", "tb/")) else name for name in bench["files"]]
extra = [f"+test={name}" for name in ("reset_sweep",) if f"+test={name}" not in bench["plusargs"]]
if __import__("os").path.exists("eco/tb.patch"):
    bench["plusargs"] += extra
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
open(f"{out}/design.json", "a").write("\n")
PY
echo "patch_src: wrote $out"
