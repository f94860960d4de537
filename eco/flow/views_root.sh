#!/usr/bin/env bash
# Working root for the release flow's view scripts on the ECO database
# Usage: eco/flow/views_root.sh ROOT BUILD_DIR
#
# The view scripts take the final database from flow/settings.tcl's build
# folder. The root links every project folder but flow/, whose copy names
# BUILD_DIR there, so the release scripts run unchanged on the ECO's build.

set -euo pipefail
cd "$(dirname "$0")/../.."
root=${1:?usage: views_root.sh ROOT BUILD_DIR}
build_dir=${2:?usage: views_root.sh ROOT BUILD_DIR}
project=$(pwd)

rm -rf "$root"
mkdir -p "$root"
for entry in Makefile constraints scripts tests eco doc; do
    ln -s "$project/$entry" "$root/$entry"
done
ln -s "$(readlink -f build)" "$root/build"
cp -r flow "$root/flow"

# Point the copy's settings at the ECO build
sed -i "s#^set build_dir build/wight_dpd\$#set build_dir $build_dir#" "$root/flow/settings.tcl"
grep -q "^set build_dir $build_dir\$" "$root/flow/settings.tcl" || {
    echo "views_root: build folder not set in $root/flow/settings.tcl" >&2
    exit 1
}
echo "views_root: $root runs the view scripts on $build_dir"
