#!/bin/bash
# Applies the revision 2 patches to a copy of the sources in build/rev2/src and writes its design file.
set -eu
cd "$(dirname "$0")/../.."
src=build/rev2/src
fresh=build/rev2/src.new
rm -rf "$fresh"
mkdir -p "$fresh" "$src"
cp -r rtl tb model design.json scripts flow constraints tests "$fresh"/
for patch in eco/rev2/*.patch; do
  patch -p1 -s -d "$fresh" --no-backup-if-mismatch <"$patch"
done

# SYNC BY CONTENT
# Only files whose content changed are written, so that the steps that read
# the copy (its synthesis among them) are not redone for a new date alone.
python3 - "$fresh" "$src" <<'PYTHON'
import filecmp
import os
import shutil
import sys

fresh, src = sys.argv[1:]
for root, _, files in os.walk(fresh):
    target = os.path.join(src, os.path.relpath(root, fresh))
    os.makedirs(target, exist_ok=True)
    for name in files:
        new, old = os.path.join(root, name), os.path.join(target, name)
        if not os.path.isfile(old) or not filecmp.cmp(new, old, shallow=False):
            shutil.copy2(new, old)
for root, dirs, files in os.walk(src, topdown=False):
    for name in files:
        if not os.path.exists(os.path.join(fresh, os.path.relpath(os.path.join(root, name), src))):
            os.remove(os.path.join(root, name))
    if not os.path.exists(os.path.join(fresh, os.path.relpath(root, src))):
        os.rmdir(root)
shutil.rmtree(fresh)
PYTHON

# The copy's design file names its files from the project's root, where
# the sign-off command runs. The bench reads its cases from tests/cases of
# the project, which holds those of both revisions.
python3 - "$src" <<'PYTHON'
import json
import sys

src = sys.argv[1]
design = json.load(open(f"{src}/design.json"))
design["files"] = [f"{src}/{name}" for name in design["files"]]
design["model"] = f"{src}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{src}/{name}" for name in bench["files"]]
json.dump(design, open("build/rev2/design.json", "w"), indent=2)
PYTHON
echo "revision 2 sources in $src"
