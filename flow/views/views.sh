#!/usr/bin/env bash
# Hand-off views of one level
set -uo pipefail

fail() {
  echo "views: FAIL ${level:-}: $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: views.sh dcc_slice FINAL_DIR OUT_DIR | dcc FINAL_DIR OUT_DIR SLICE_VIEWS_DIR"
level=$1
final=$(realpath -m "$2")
out=$(realpath -m "$3")
slice_views=$(realpath -m "${4:-$out/dcc_slice}")
threads=${VIEWS_THREADS:-2}
root=$(cd "$(dirname "$0")/../.." && pwd)
corners="SS TT FF"
modes="func shift"

# Name the level's inputs
# The views are taken from the level's final database as it stands. Nothing
# of the flow is run again here.
case $level in
  dcc_slice)
    gds=$final/final.gds
    lef=$final/dcc_slice.lef
    lib_stem=$final/dcc_slice
    netlist=$final/dcc_slice.v
    spef=$final/dcc_slice.spef
    ;;
  dcc)
    gds=$final/final.gds
    lef=$final/views/dcc.lef
    lib_stem=$final/views/dcc
    netlist=""
    spef=$final/final.spef
    ;;
  *)
    fail "unknown level, expected dcc_slice or dcc"
    ;;
esac
database=$final/final.odb
libs=""
for corner in $corners; do
  libs="$libs ${lib_stem}_$corner.lib"
done

# Check the tools and inputs
for tool in openroad sta; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
missing=""
for file in $database $gds $lef $libs $netlist $spef; do
  [ -s "$file" ] || missing="$missing $file"
done
for mode in $modes; do
  [ -s "$root/constraints/${level}_$mode.sdc" ] || missing="$missing $root/constraints/${level}_$mode.sdc"
done
if [ "$level" = dcc ]; then
  for corner in $corners; do
    [ -s "$slice_views/dcc_slice_$corner.lib" ] || missing="$missing $slice_views/dcc_slice_$corner.lib"
  done
fi
[ -z "$missing" ] || fail "missing inputs:$missing (build them with the level's flow, or name another folder)"
echo "views: $level from $database ($(date -r "$database" '+%Y-%m-%d %H:%M'))"

# Refuse views older than the database
# A view written before the last final stage would not match the layout.
stale=""
for file in $gds $lef $libs $netlist $spef; do
  [ "$file" -ot "$database" ] && stale="$stale $file"
done
[ -z "$stale" ] || fail "older than $database:$stale (make the level's views again)"

# Check that every view names the level
grep -q "^MACRO $level\$" "$lef" || fail "$lef has no macro $level"
for lib in $libs; do
  grep -q "cell (\"$level\")" "$lib" || fail "$lib has no cell $level"
done
[ -z "$netlist" ] || grep -q "^module $level " "$netlist" || fail "$netlist has no module $level"
head -5 "$spef" | grep -q "^\*DESIGN \"$level\"" || fail "$spef is not the parasitics of $level"

# Start a folder of its own
# The level's views replace the old ones only once all of them are written
# and checked.
views=$out/$level.partial
work=$out/work/$level
rm -rf "$views" "$work"
mkdir -p "$views" "$work" || fail "cannot write $out"

# Copy the layout, abstract and timing models
echo "views: copying GDS, LEF and Liberty"
cp "$gds" "$views/$level.gds" || fail "cannot copy $gds"
cp "$lef" "$views/$level.lef" || fail "cannot copy $lef"
for corner in $corners; do
  cp "${lib_stem}_$corner.lib" "$views/${level}_$corner.lib" || fail "cannot copy ${lib_stem}_$corner.lib"
done

# Copy or write the netlist
# The top's own netlist holds every filler and tap, which no Liberty file
# models, so its view is written again without them.
if [ -n "$netlist" ]; then
  cp "$netlist" "$views/$level.v" || fail "cannot copy $netlist"
else
  echo "views: writing the netlist without physical-only cells"
  (cd "$root" && OWN_DB=$database OWN_NETLIST=$views/$level.v \
    openroad -threads "$threads" -no_init -exit scripts/own/write_netlist.tcl) > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; fail "cannot write the netlist, log in $work/netlist.log"; }
  grep '^write netlist:' "$work/netlist.log"
fi

# Copy the parasitics for each corner
# The kit has one set of extraction rules, so the three files are the one
# extraction of the final stage.
echo "views: copying the parasitics for $corners from one extraction"
for corner in $corners; do
  cp "$spef" "$views/${level}_$corner.spef" || fail "cannot copy $spef"
done

# Write the constraints of each mode
for mode in $modes; do
  echo "views: writing the $mode constraints"
  (cd "$root" && VIEWS_LEVEL=$level VIEWS_MODE=$mode VIEWS_DB=$database VIEWS_SPEF=$spef \
    VIEWS_SDC=$views/${level}_$mode.sdc VIEWS_WORK=$work VIEWS_SLICE=$slice_views \
    openroad -threads "$threads" -no_init -exit flow/views/constraints.tcl) > "$work/constraints_$mode.log" 2>&1 \
    || { grep '^constraints:' "$work/constraints_$mode.log"; tail -20 "$work/constraints_$mode.log"; \
      fail "cannot write the $mode constraints, log in $work/constraints_$mode.log"; }
  grep '^constraints:' "$work/constraints_$mode.log"
done

# Read each constraints file back with the views
for mode in $modes; do
  (cd "$root" && VIEWS_LEVEL=$level VIEWS_CHECK_SDC=$views/${level}_$mode.sdc VIEWS_DIR=$views \
    VIEWS_WORK=$work/check_$mode VIEWS_SLICE=$slice_views \
    sta -no_init -no_splash -threads "$threads" -exit flow/views/check_sdc.tcl) > "$work/check_$mode.log" 2>&1
  status=$?
  grep '^sdc check:' "$work/check_$mode.log"
  [ $status = 0 ] || fail "the $mode constraints do not read back, log in $work/check_$mode.log"
done

# Check that every view is there
expected="$level.gds $level.lef $level.v"
for corner in $corners; do
  expected="$expected ${level}_$corner.lib ${level}_$corner.spef"
done
for mode in $modes; do
  expected="$expected ${level}_$mode.sdc"
done
for name in $expected; do
  [ -s "$views/$name" ] || fail "no view $views/$name"
done
extra=$(ls "$views" | grep -v -x -F "$(echo $expected | tr ' ' '\n')")
[ -z "$extra" ] || fail "unexpected files in $views: $extra"

# Put the views in place
rm -rf "${out:?}/$level"
mv "$views" "$out/$level" || fail "cannot move $views to $out/$level"
echo "views: $level wrote $(echo $expected | wc -w) views in $out/$level"
for name in $expected; do
  printf 'views:   %-24s %12d bytes\n' "$name" "$(stat -c %s "$out/$level/$name")"
done
