#!/bin/bash
# Applies the revision 2 patches to a copy of the sources in build/rev2/src and writes its design file.
set -eu
cd "$(dirname "$0")/../.."
src=build/rev2/src
rm -rf "$src"
mkdir -p "$src"
cp -r rtl tb model design.json scripts flow constraints tests "$src"/
for patch in eco/rev2/*.patch; do
  patch -p1 -s -d "$src" --no-backup-if-mismatch <"$patch"
done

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
