# Wight-DPD release 1.1 stream-out

import os

# Run the release's stream-out on the ECO's final DEF
# Only its two file names change, so the GDS is written as the release's is.
patch_dir = os.environ.get("PATCH_DIR", "build/patch")
release = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "gds.py")
source = open(release).read()
for name in ("def", "gds"):
    line = '%s_path = "build/wight_dpd/7_final.%s"' % (name, name)
    if source.count(line) != 1:
        raise SystemExit("gds: flow/gds.py does not set %s_path once" % name)
    source = source.replace(line, "%s_path = %r" % (name, os.path.join(patch_dir, "7_final." + name)))
exec(compile(source, release, "exec"))
