#!/bin/bash
set -u
views=$1
database=$2
work=${VIEWS_CHECK_DIR:?}/cases
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh

# views_like NAME: a folder of links to the good views, where a bad case replaces one file
views_like() {
  mkdir -p "$work/$1"
  ln -s "$views"/dei_top* "$work/$1/"
  echo "$work/$1"
}

# bad NAME FILE MAKER...: the case's folder with FILE made by MAKER from the good one
bad() {
  local name=$1 file=$2
  shift 2
  local folder
  folder=$(views_like "$name")
  rm "$folder/$file"
  "$@" "$views/$file" "$folder/$file" > "$work/$name.make.log" 2>&1
}

# GOOD VIEWS
expect lef pass scripts/check_views.sh lef "$views"
expect liberty pass scripts/check_views.sh liberty "$views" "$database"
expect netlist pass scripts/check_views.sh netlist "$views"

# ABSTRACT
if bad lef_pin_moved dei_top.lef python3 tests/cases/views_lef_pin_moved.py; then
  VIEWS_CHECK_DIR=$work/lef_pin_moved expect lef_pin_moved "scl_valid is on the west edge on M4, expected the east edge" \
    scripts/check_views.sh lef "$work/lef_pin_moved"
else
  not_made lef_pin_moved
fi
if bad lef_obstruction_open dei_top.lef python3 tests/cases/views_lef_obstruction_open.py; then
  VIEWS_CHECK_DIR=$work/lef_obstruction_open expect lef_obstruction_open "obstruction on M5 covers 50.0%" \
    scripts/check_views.sh lef "$work/lef_obstruction_open"
else
  not_made lef_obstruction_open
fi

# LIBERTY
if bad lib_arc_removed dei_top_typical.lib python3 tests/cases/views_lib_arc_removed.py; then
  VIEWS_CHECK_DIR=$work/lib_arc_removed expect lib_arc_removed "no setup arc to vclk on dma_valid" \
    scripts/check_views.sh liberty "$work/lib_arc_removed" "$database"
else
  not_made lib_arc_removed
fi

# The slow view with its delays derated already
if bad lib_derated_twice dei_top_slow.lib python3 tests/cases/views_lib_derated_twice.py; then
  VIEWS_CHECK_DIR=$work/lib_derated_twice expect lib_derated_twice "differs from the layout by more than 5 ps" \
    scripts/check_views.sh liberty "$work/lib_derated_twice" "$database"
else
  not_made lib_derated_twice
fi

# The fast view a copy of the slow one, as from a session with both corners loaded
folder=$(views_like lib_fast_is_slow)
rm "$folder/dei_top_fast.lib"
ln -s "$views/dei_top_slow.lib" "$folder/dei_top_fast.lib"
VIEWS_CHECK_DIR=$work/lib_fast_is_slow expect lib_fast_is_slow "not slow > typical > fast" \
  scripts/check_views.sh liberty "$folder" "$database"

# NETLIST
if bad netlist_unknown_cell dei_top.v python3 tests/cases/views_netlist_unknown_cell.py; then
  VIEWS_CHECK_DIR=$work/netlist_unknown_cell expect netlist_unknown_cell "BUFx2_ASAP7_75t_X not found" \
    scripts/check_views.sh netlist "$work/netlist_unknown_cell"
else
  not_made netlist_unknown_cell
fi
if bad netlist_stub_module dei_top.v python3 tests/cases/views_netlist_stub_module.py; then
  VIEWS_CHECK_DIR=$work/netlist_stub_module expect netlist_stub_module "expected dei_top alone" \
    scripts/check_views.sh netlist "$work/netlist_stub_module"
else
  not_made netlist_stub_module
fi

# Missing inputs are failures, not passes.
folder=$(views_like no_parasitics)
rm "$folder/dei_top_slow.spef"
VIEWS_CHECK_DIR=$work/no_parasitics expect no_parasitics "no file" scripts/check_views.sh liberty "$folder" "$database"
expect no_database "no file" scripts/check_views.sh liberty "$views" "$work/missing.odb"
expect no_netlist "no file" scripts/check_views.sh netlist "$work/missing"

summary
