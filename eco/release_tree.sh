#!/usr/bin/env bash
# ============================================================================
# release_tree.sh : release 1.1 laid out as the project's own tree
# ============================================================================
# usage: eco/release_tree.sh [TREE]   (default build/eco/release)
#
# The own checks, power runs and hand-off scripts of release 1.0.1 read
# fixed paths under build/flow and build/signoff. They run unchanged on
# release 1.1 in a tree whose sources are the patched copy and whose slice
# is the ECO slice, with the center and the top of release 1.0.1.
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD
tree=${1:-build/eco/release}
eco_flow=$root/build/eco/flow

rm -rf "$tree"
mkdir -p "$tree"
tree=$(cd "$tree" && pwd)

# Sources: the patched copy for the RTL, model, bench and tests
for entry in "$root"/* "$root"/.ci; do
  name=$(basename "$entry")
  case $name in
    build | signoff | flow) ;;
    rtl | model | tb | tests) ln -s "$root/build/eco/src/$name" "$tree/$name" ;;
    *) ln -s "$entry" "$tree/$name" ;;
  esac
done

# The flow's scripts: a copy with eco/handoff.patch, so that the hand-off's
# source check finds the slice ECO run's database under the path that run
# read it by
cp -r "$root/flow" "$tree/flow"
patch -p1 --forward --no-backup-if-mismatch -s -d "$tree" < "$root/eco/handoff.patch"

# Sign-off configurations: links to release 1.0.1's, except the partitions'
# power at SS, which scripts/power_macros.py writes for release 1.1 here and
# not over the committed file
mkdir -p "$tree/signoff"
for entry in "$root"/signoff/*; do
  name=$(basename "$entry")
  if [ "$name" = vlsu_power_ss.toml ]; then
    cp "$entry" "$tree/signoff/$name"
  else
    ln -s "$entry" "$tree/signoff/$name"
  fi
done
for name in rtl model tb tests; do
  if [ ! -d "$root/build/eco/src/$name" ]; then
    echo "release_tree: build/eco/src/$name is missing; run make eco-copy"
    exit 1
  fi
done

# Layouts: the ECO slice, release 1.0.1's center, the released top with the
# GDS streamed again
flow=$tree/build/flow

# The slice's stages up to routing are release 1.0.1's, its final files the
# ECO's
mkdir -p "$flow/vlsu_slice"
for kind in results logs reports objects; do
  release=$root/build/flow/vlsu_slice/$kind/asap7/vlsu_slice/base
  eco=$eco_flow/vlsu_slice/$kind/asap7/vlsu_slice/eco
  mkdir -p "$flow/vlsu_slice/$kind/asap7/vlsu_slice/base"
  for entry in "$release"/* "$eco"/*; do
    [ -e "$entry" ] || continue
    ln -sfn "$entry" "$flow/vlsu_slice/$kind/asap7/vlsu_slice/base/$(basename "$entry")"
  done
done
cp "$eco_flow/vlsu_slice/run.stamp" "$flow/vlsu_slice/run.stamp"
ln -s "$root/build/flow/vlsu_center" "$flow/vlsu_center"
ln -s "$eco_flow/blocks" "$flow/blocks"

mkdir -p "$flow/vlsu"
for entry in "$root"/build/flow/vlsu/*; do
  name=$(basename "$entry")
  [ "$name" = results ] || ln -s "$entry" "$flow/vlsu/$name"
done
top_results=$flow/vlsu/results/asap7/vlsu/base
mkdir -p "$top_results"
for entry in "$root"/build/flow/vlsu/results/asap7/vlsu/base/*; do
  name=$(basename "$entry")
  [ "$name" = 6_final.gds ] || ln -s "$entry" "$top_results/$name"
done
ln -s "$eco_flow/vlsu/results/asap7/vlsu/base/6_final.gds" "$top_results/6_final.gds"

# Sign-off runs of release 1.1 under the levels' own names
mkdir -p "$tree/build/signoff"
ln -s "$root/build/signoff/vlsu_slice_eco" "$tree/build/signoff/vlsu_slice"
ln -s "$root/build/signoff/vlsu_center" "$tree/build/signoff/vlsu_center"
ln -s "$root/build/signoff/vlsu_eco" "$tree/build/signoff/vlsu"

for path in build/flow/vlsu_slice/results/asap7/vlsu_slice/base/6_final.odb \
            build/flow/vlsu_slice/results/asap7/vlsu_slice/base/6_final.gds \
            build/flow/vlsu/results/asap7/vlsu/base/6_final.gds \
            build/flow/blocks/vlsu_slice.lef; do
  if [ ! -e "$tree/$path" ]; then
    echo "release_tree: $path is missing"
    exit 1
  fi
done
echo "release_tree: $tree"
