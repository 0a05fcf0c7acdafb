#!/usr/bin/env bash
# Usage: scripts/check_views.sh [--views DIR] [--out DIR] [--minutes N]
set -u

VIEWS=build/flow/results/ihp-sg13g2/nunatak_fw/base/views
OUT=build/views_check
MINUTES=10
ITEMS=5
MODES=(func shift capture bist)
CORNERS=(slow fast)

fail() {
    echo "$1"
    echo "0 passed, $ITEMS failed"
    exit 1
}

# Folders given as options count from the caller's folder, the defaults
# from the checkout.
while [ $# -gt 0 ]; do
    case "$1" in
        --views) VIEWS=$(realpath -ms "$2"); shift 2 ;;
        --out) OUT=$(realpath -ms "$2"); shift 2 ;;
        --minutes) MINUTES=$2; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done
[[ "$MINUTES" =~ ^[1-9][0-9]*$ ]] || fail "--minutes takes a whole number of at least 1"
cd "$(dirname "$0")/.." || fail "no checkout around $0"

# TOOLS AND KIT
for tool in openroad sta timeout; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
TECH_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_LEF=$KIT/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
declare -A STDCELL_LIB=(
    [slow]=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    [fast]=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
)
declare -A SRAM_LIB=(
    [slow]=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    [fast]=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
)
for file in "$TECH_LEF" "$SRAM_LEF" "${STDCELL_LIB[@]}" "${SRAM_LIB[@]}"; do
    [ -f "$file" ] || fail "missing kit file: $file"
done
[ -d "$VIEWS" ] || fail "missing views folder: $VIEWS"
VIEWS=$(cd "$VIEWS" && pwd)
mkdir -p "$OUT" || fail "cannot create $OUT"
OUT=$(cd "$OUT" && pwd)
rm -f "$OUT"/*.log "$OUT"/*.tcl "$OUT"/ports.txt "$OUT"/view_top.v

PASSED=0
FAILED=0
report() {
    if [ "$1" = PASS ]; then
        PASSED=$((PASSED + 1))
    else
        FAILED=$((FAILED + 1))
    fi
    echo "$1 $2"
}

# Reports an item from the faults gathered in reasons.
report_item() {
    local label=$1 detail=$2
    if [ ${#reasons[@]} -eq 0 ]; then
        report PASS "$label: $detail"
    elif [ ${#reasons[@]} -eq 1 ]; then
        report FAIL "$label: ${reasons[0]}"
    else
        report FAIL "$label: ${reasons[0]} (and $((${#reasons[@]} - 1)) more)"
    fi
}

# Prints the first fault of a tool session, or nothing when it ran clean.
# sta ends with status 0 after a Tcl error, so a session counts only when
# its script printed END, and every warning counts as a fault.
problem() {
    local log=$1 status=$2 line
    if [ "$status" -eq 124 ]; then
        echo "timed out after $MINUTES min, see $log"
        return
    fi
    line=$(grep -m1 -E '^(FAIL: |Error|Warning|\[ERROR|\[WARNING)' "$log")
    if [ -n "$line" ]; then
        echo "${line#FAIL: }, see $log"
    elif [ "$status" -ne 0 ]; then
        echo "ended with status $status, see $log"
    elif ! grep -qx END "$log"; then
        echo "stopped before its end, see $log"
    fi
}

run_sta() {
    local script=$1 name=$2 status
    shift 2
    env "$@" timeout "${MINUTES}m" sta -no_init -no_splash -threads 1 -exit "$OUT/$script.tcl" > "$OUT/$name.log" 2>&1
    status=$?
    problem "$OUT/$name.log" "$status"
}

# TCL SESSIONS
cat > "$OUT/common.tcl" <<'EOF'
proc fail {message} {
  puts "FAIL: $message"
}

proc direction {name} {
  set names {input input output output inout inout bidirect inout tristate output}
  set name [string tolower $name]
  if {[dict exists $names $name]} {
    return [dict get $names $name]
  }
  return $name
}

proc read_ports {} {
  set stream [open $::env(PORTS)]
  set ports {}
  foreach line [split [read -nonewline $stream] \n] {
    dict set ports {*}$line
  }
  close $stream
  return $ports
}

# The supply pins are no ports of the netlist, which is written without them.
proc compare_pins {pins} {
  set ports [read_ports]
  set problems {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend problems "no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend problems "pin $name is [dict get $pins $name], the port is $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
      lappend problems "pin $name is no port of the netlist"
    }
  }
  foreach problem [lrange $problems 0 4] {
    fail $problem
  }
  if {[llength $problems] > 5} {
    fail "[expr {[llength $problems] - 5}] more pin mismatches"
  }
  return [dict size $ports]
}

proc link_netlist {} {
  read_liberty $::env(STDCELL_LIB)
  read_liberty $::env(SRAM_LIB)
  read_verilog $::env(VIEWS)/nunatak_fw.v
  link_design -no_black_boxes nunatak_fw
}
EOF

cat > "$OUT/netlist.tcl" <<'EOF'
source $::env(COMMON)
link_netlist

# PORTS
if {[info exists ::env(PORTS_OUT)]} {
  set stream [open $::env(PORTS_OUT) w]
  foreach port [get_ports *] {
    if {[$port is_bus]} continue
    puts $stream [list [get_full_name $port] [direction [get_property $port direction]]]
  }
  close $stream
}

# PARASITICS
read_spef $::env(VIEWS)/nunatak_fw_$::env(CORNER).spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set section {}
set counts {}
set drivers {unannotated {} {partially unannotated} {}}
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {$section ne {} && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend drivers $section $name
  } elseif {$line ne {}} {
    fail "unparsed annotation line: $line"
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
    fail "annotation report does not list its $section drivers"
  }
}
foreach name [lrange [dict get $drivers {partially unannotated}] 0 4] {
  fail "net of $name is partially annotated"
}

# A driver whose net has no load is left out of the SPEF, and only those
# may stay unannotated.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    set port [get_ports -quiet $name]
    if {$port eq {}} {
      return -1
    }
    set pin [sta::get_port_pin $port]
  }
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

set unloaded 0
foreach name [dict get $drivers unannotated] {
  set loads [load_count $name]
  if {$loads < 0} {
    fail "unannotated driver $name not found in the netlist"
  } elseif {$loads > 0} {
    fail "net of $name has $loads loads and no parasitics"
  } else {
    incr unloaded
  }
}
puts "VALUE $unloaded"
puts END
EOF

cat > "$OUT/liberty.tcl" <<'EOF'
source $::env(COMMON)
set library nunatak_fw_$::env(MODE)_$::env(CORNER)

# VIEW
read_liberty $::env(VIEWS)/$library.lib
set cell [get_lib_cells -quiet $library/nunatak_fw]
if {$cell eq {}} {
  fail "no cell nunatak_fw in library $library"
  puts END
  return
}

# PINS
set pins {}
foreach pin [get_lib_pins -quiet $library/nunatak_fw/*] {
  if {[$pin is_bus] || [$pin is_bundle]} continue
  dict set pins [get_name $pin] [direction [get_property $pin direction]]
}
compare_pins $pins

# ARCS
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set to [$arc_set to]
  if {$from eq "NULL" || $to eq "NULL"} continue
  dict set arcs [list [$from name] [$to name] [$arc_set role]] 1
}
set inputs 0
set outputs 0
foreach name [dict keys $pins] {
  if {[regexp {^(key_valid|key_data\[\d+\]|verdict_ready)$} $name]} {
    incr inputs
    if {![dict exists $arcs [list clk $name setup]]} {
      fail "no setup check on $name against clk"
    }
  }
  if {[regexp {^(key_ready|verdict_valid|verdict_data\[\d+\])$} $name]} {
    incr outputs
    if {![dict exists $arcs [list clk $name "Reg Clk to Q"]]} {
      fail "no clock-to-output arc on $name from clk"
    }
  }
}
if {$inputs == 0 || $outputs == 0} {
  fail "no key-link pins to check arcs on"
}

# CLOCK TO OUTPUT
# The view is placed in a small top so that STA gives the arc's delay at
# the output load of the block's constraints. The clock must be propagated,
# since with an ideal clock STA takes the view's clock tree latency off the
# arc and the figure turns negative.
read_verilog $::env(TOP)
link_design view_top
create_clock -name clk -period 10.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_load 0.05 [get_ports verdict_valid]
set_output_delay 0.0 -clock clk [get_ports verdict_valid]
set ends [find_timing_paths -to [get_ports verdict_valid] -path_delay max]
if {[llength $ends] != 1} {
  fail "no path from clk to verdict_valid"
} else {
  puts [format "VALUE %.4f" [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
}
puts END
EOF

cat > "$OUT/view_top.v" <<'EOF'
module view_top (clk, verdict_valid);
  input clk;
  output verdict_valid;
  nunatak_fw view (.clk(clk), .verdict_valid(verdict_valid));
endmodule
EOF

cat > "$OUT/abstract.tcl" <<'EOF'
source $::env(COMMON)
read_lef $::env(TECH_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(VIEWS)/nunatak_fw.lef
set master [[ord::get_db] findMaster nunatak_fw]
if {$master eq "NULL"} {
  fail "no macro nunatak_fw"
  puts END
  return
}

set pins {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[llength [$term getMPins]] == 0} {
    fail "pin $name has no shape"
  }
  dict set pins $name [direction [$term getIoType]]
  dict set uses $name [$term getSigType]
}
compare_pins $pins
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $uses $name] || [dict get $uses $name] ne $use} {
    fail "no $use pin $name"
  }
}
puts END
EOF

cat > "$OUT/constraints.tcl" <<'EOF'
source $::env(COMMON)
link_netlist
read_sdc $::env(VIEWS)/$::env(MODE).sdc
if {[get_clocks -quiet clk] eq {}} {
  fail "$::env(MODE).sdc defines no clock clk"
}
puts END
EOF

COMMON_ENV=(COMMON="$OUT/common.tcl" VIEWS="$VIEWS" PORTS="$OUT/ports.txt")

# 1 FILES
FILES=(nunatak_fw.gds nunatak_fw.v nunatak_fw.lef clocks_and_ports.tcl)
for corner in "${CORNERS[@]}"; do
    FILES+=("nunatak_fw_$corner.spef")
done
for mode in "${MODES[@]}"; do
    FILES+=("$mode.sdc")
    for corner in "${CORNERS[@]}"; do
        FILES+=("nunatak_fw_${mode}_$corner.lib")
    done
done
reasons=()
for file in "${FILES[@]}"; do
    [ -s "$VIEWS/$file" ] || reasons+=("$file missing or empty")
done
report_item "1 files" "all ${#FILES[@]} views present and not empty in $VIEWS"

# NETLIST PORTS
# The slow session also writes the netlist's ports, which items 2 and 3
# compare against.
declare -A NETLIST_PROBLEM NETLIST_UNLOADED
for corner in "${CORNERS[@]}"; do
    extra=()
    [ "$corner" = slow ] && extra=(PORTS_OUT="$OUT/ports.txt")
    NETLIST_PROBLEM[$corner]=$(run_sta netlist "netlist_$corner" "${COMMON_ENV[@]}" "${extra[@]}" CORNER="$corner" \
        STDCELL_LIB="${STDCELL_LIB[$corner]}" SRAM_LIB="${SRAM_LIB[$corner]}")
    NETLIST_UNLOADED[$corner]=$(awk '$1 == "VALUE" && $2 ~ /^[0-9]+$/ { print $2 }' "$OUT/netlist_$corner.log")
done
PORT_COUNT=0
[ -s "$OUT/ports.txt" ] && PORT_COUNT=$(wc -l < "$OUT/ports.txt")

# 2 ABSTRACT
reasons=()
if [ "$PORT_COUNT" -eq 0 ]; then
    reasons+=("no port list, since the netlist did not link (see $OUT/netlist_slow.log)")
else
    env "${COMMON_ENV[@]}" TECH_LEF="$TECH_LEF" SRAM_LEF="$SRAM_LEF" \
        timeout "${MINUTES}m" openroad -no_init -no_splash -threads 1 -exit "$OUT/abstract.tcl" > "$OUT/abstract.log" 2>&1
    reason=$(problem "$OUT/abstract.log" $?)
    [ -n "$reason" ] && reasons+=("$reason")
fi
report_item "2 abstract" "macro nunatak_fw has the $PORT_COUNT netlist ports with their directions, and VDD and VSS"

# 3 TIMING VIEWS
# A fast view written with the slow corner loaded as well carries nearly the
# slow clock-to-output, within 1% of it at the chip-top load. The kit's fast
# cells take about 0.42 of their slow delay and the fast extraction 0.79 of
# the slow capacitance, so a true fast view stays under 0.8 of the slow
# figure, and 0.9 is required.
FAST_LIMIT=0.9
reasons=()
figures=()
if [ "$PORT_COUNT" -eq 0 ]; then
    reasons+=("no port list, since the netlist did not link (see $OUT/netlist_slow.log)")
else
    declare -A DELAY
    for mode in "${MODES[@]}"; do
        DELAY=()
        for corner in "${CORNERS[@]}"; do
            name=liberty_${mode}_$corner
            reason=$(run_sta liberty "$name" "${COMMON_ENV[@]}" MODE="$mode" CORNER="$corner" TOP="$OUT/view_top.v")
            [ -n "$reason" ] && reasons+=("$mode $corner: $reason")
            DELAY[$corner]=$(awk '$1 == "VALUE" && $2 ~ /^-?[0-9]+\.[0-9]+$/ { print $2 }' "$OUT/$name.log")
        done
        if [ -z "${DELAY[slow]}" ] || [ -z "${DELAY[fast]}" ]; then
            reasons+=("$mode: no clock-to-output figure for verdict_valid")
        elif awk -v fast="${DELAY[fast]}" -v slow="${DELAY[slow]}" -v limit="$FAST_LIMIT" 'BEGIN { exit !(fast < limit * slow) }'; then
            figures+=("$mode ${DELAY[fast]}/${DELAY[slow]}")
        else
            reasons+=("$mode: clock to verdict_valid is ${DELAY[fast]} ns in the fast view, not below $FAST_LIMIT of ${DELAY[slow]} ns in the slow view")
        fi
    done
fi
report_item "3 timing views" "8 views match the $PORT_COUNT ports and hold the key-link arcs, clock to verdict_valid fast/slow in ns, fast below $FAST_LIMIT of slow: $(IFS=,; echo "${figures[*]}" | sed 's/,/, /g')"

# 4 NETLIST AND PARASITICS
reasons=()
for corner in "${CORNERS[@]}"; do
    [ -n "${NETLIST_PROBLEM[$corner]}" ] && reasons+=("$corner: ${NETLIST_PROBLEM[$corner]}")
done
report_item "4 netlist and parasitics" "links at both corners, and each SPEF annotates every net with a driver and a load (slow ${NETLIST_UNLOADED[slow]}, fast ${NETLIST_UNLOADED[fast]} drivers without a load left out)"

# 5 MODE CONSTRAINTS
reasons=()
for mode in "${MODES[@]}"; do
    reason=$(run_sta constraints "constraints_$mode" "${COMMON_ENV[@]}" MODE="$mode" \
        STDCELL_LIB="${STDCELL_LIB[slow]}" SRAM_LIB="${SRAM_LIB[slow]}")
    [ -n "$reason" ] && reasons+=("$mode: $reason")
done
report_item "5 mode constraints" "${MODES[*]} read on the netlist without an error or a warning"

echo "$PASSED passed, $FAILED failed"
[ "$FAILED" -eq 0 ]
