#!/bin/sh
# Patched copy for one ECO
set -eu

if [ $# -ne 2 ]; then
  echo "usage: eco/apply.sh NAME DEST" >&2
  exit 2
fi
name=$1
dest=$2
root=$(cd "$(dirname "$0")/.." && pwd)

# The frozen sources stay as they are, so each ECO names the generator options of its own cases.
case $name in
  a) cases_options="--saturate" ;;
  b) cases_options="--load-limit 3" ;;
  ab) cases_options="--saturate --load-limit 3" ;;
  *) echo "eco/apply.sh: no ECO named $name" >&2; exit 2 ;;
esac

# The revision with both ECOs takes ECO A's patches, ECO B's RTL patch and ECO B's bench and
# cases as written against ECO A's.
if [ "$name" = ab ]; then
  patches="$root/eco/a/rtl.patch $root/eco/a/tests.patch $root/eco/b/rtl.patch $root/eco/ab/tests.patch"
else
  patches=$(ls "$root/eco/$name"/*.patch 2>/dev/null || true)
fi
if [ -z "$patches" ]; then
  echo "eco/apply.sh: no patch in eco/$name" >&2
  exit 1
fi

# Copy what the bench, the unit benches and synthesis read. The Makefile includes eco/eco.mk, so
# make synth in the copy needs it too.
echo "eco $name: copying the frozen sources into $dest"
rm -rf "$dest"
mkdir -p "$dest"
dest=$(cd "$dest" && pwd -P)
for item in Makefile checks.mk design.json designs rtl tb tests model flow scripts constraints eco; do
  cp -R "$root/$item" "$dest/"
done
find "$dest" -name __pycache__ -prune -exec rm -rf {} +

# Link the copy's build folder to one beside it, so that its synthesis outlives a new copy.
mkdir -p "$dest/../build"
ln -s ../build "$dest/build"

# Apply the patches in name order. The ceiling keeps git from finding a repository above the
# copy, where it would take the paths as that repository's and skip them.
for patch in $patches; do
  named=eco/$(basename "$(dirname "$patch")")/$(basename "$patch")
  echo "eco $name: applying $named"
  if ! (cd "$dest" && GIT_CEILING_DIRECTORIES=$(dirname "$dest") git apply --verbose "$patch" 2>&1); then
    echo "eco $name: $named does not apply" >&2
    exit 1
  fi
done

# write the generated cases with the patched generator and check them
echo "eco $name: python3 -m model.gen_cases $cases_options"
(cd "$dest" && python3 -m model.gen_cases $cases_options > "$dest/gen_cases.log")
echo "eco $name: python3 -m model.selftest $cases_options"
if ! (cd "$dest" && python3 -m model.selftest $cases_options > "$dest/selftest.log"); then
  grep FAIL "$dest/selftest.log" >&2 || true
  echo "eco $name: the generated cases fail the model self-check" >&2
  exit 1
fi
echo "eco $name: patched copy ready in $dest"
