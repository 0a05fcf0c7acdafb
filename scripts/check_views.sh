#!/usr/bin/env bash
# Usage: scripts/check_views.sh [--views DIR] [--out DIR] [--minutes N]
set -u

VIEWS=build/flow/results/ihp-sg13g2/nunatak_fw/base/views
OUT=build/views_check
MINUTES=10
ITEMS=7
MODES=(func shift capture bist)
CORNERS=(slow typ fast)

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
for tool in openroad sta python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
TECH_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STDCELL_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF=$KIT/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
declare -A STDCELL_LIB=(
    [slow]=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    [typ]=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    [fast]=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
)
declare -A SRAM_LIB=(
    [slow]=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    [typ]=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
    [fast]=$KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
)
for file in "$TECH_LEF" "$STDCELL_LEF" "$SRAM_LEF" "${STDCELL_LIB[@]}" "${SRAM_LIB[@]}"; do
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

cat > "$OUT/antenna.py" <<'EOF'
import os

import odb
from openroad import Design, Tech


def fail(message):
    print(f"FAIL: {message}")


def total(areas):
    return sum(area for area, layer in areas)


def largest(areas):
    return max((area for area, layer in areas), default=0.0)


# STATED IN THE ABSTRACT
abstract = odb.dbDatabase.create()
odb.read_lef(abstract, os.environ["TECH_LEF"])
odb.read_lef(abstract, os.environ["VIEWS"] + "/nunatak_fw.lef")
master = abstract.findMaster("nunatak_fw")
problems = []
stated = {}
for term in master.getMTerms():
    if term.getSigType() != "SIGNAL":
        continue
    name = term.getName()
    layers = {box.getTechLayer().getName() for pin in term.getMPins() for box in pin.getGeometry()}
    gate = term.getDefaultAntennaModel().getGateArea() if term.hasDefaultAntennaModel() else []
    diff = term.getDiffArea()
    for area, layer in gate + diff:
        if layer is None or layer.getName() not in layers:
            problems.append(f"pin {name} has an antenna area off its pin layer {' '.join(sorted(layers))}")
    stated[name] = (total(gate), total(diff))

# REACHED IN THE NETLIST
# A kit pin gives its area once for each layer it names, and the largest
# counts.
tech = Tech()
for path in (os.environ["TECH_LEF"], os.environ["STDCELL_LEF"], os.environ["SRAM_LEF"]):
    tech.readLef(path)
for path in (os.environ["STDCELL_LIB"], os.environ["SRAM_LIB"]):
    tech.readLiberty(path)
design = Design(tech)
design.readVerilog(os.environ["VIEWS"] + "/nunatak_fw.v")
design.link("nunatak_fw")
compared = 0
for bterm in design.getBlock().getBTerms():
    name = bterm.getName()
    gate = diff = 0.0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += largest(mterm.getDefaultAntennaModel().getGateArea())
        diff += largest(mterm.getDiffArea())
    if gate == 0 and diff == 0:
        problems.append(f"port {name} reaches no pin with antenna data in the netlist")
    elif name not in stated:
        problems.append(f"no pin {name} in the abstract")
    else:
        for kind, reached, given in zip(("gate", "diffusion"), (gate, diff), stated[name]):
            if abs(given - reached) > 0.0001 + 0.001 * reached:
                problems.append(f"pin {name} states {given:.4f} um2 of {kind} area, the netlist reaches {reached:.4f}")
        compared += 1

for problem in problems[:5]:
    fail(problem)
if len(problems) > 5:
    fail(f"{len(problems) - 5} more antenna mismatches")
print(f"VALUE {compared}")
print("END")
EOF

cat > "$OUT/partial_metal.py" <<'EOF'
import os
import re


def fail(message):
    print(f"FAIL: {message}")


# OpenDB reads the partial areas of a LEF pin but has no accessor for them,
# so the pin blocks are read as text.
with open(os.environ["VIEWS"] + "/nunatak_fw.lef") as stream:
    text = stream.read()
problems = []
checked = 0
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    if not re.search(r"^\s+USE SIGNAL ;", body, re.M):
        continue
    layers = sorted(set(re.findall(r"^\s+LAYER (\S+) ;", body, re.M)))
    areas = {}
    for area, layer in re.findall(r"^\s+ANTENNAPARTIALMETALAREA (\S+) LAYER (\S+) ;", body, re.M):
        areas[layer] = float(area)
    if not layers:
        problems.append(f"pin {name} has no shape")
    for layer in layers:
        if layer not in areas:
            problems.append(f"pin {name} has no partial metal area on its pin layer {layer}")
        elif areas[layer] <= 0:
            problems.append(f"pin {name} states {areas[layer]} um2 of partial metal area on its pin layer {layer}")
    checked += 1
if checked == 0:
    problems.append("no signal pin in nunatak_fw.lef")

for problem in problems[:5]:
    fail(problem)
if len(problems) > 5:
    fail(f"{len(problems) - 5} more partial metal faults")
print(f"VALUE {checked}")
print("END")
EOF

cat > "$OUT/constraints.tcl" <<'EOF'
source $::env(COMMON)
link_netlist
set name nunatak_fw_$::env(MODE)_$::env(CORNER).sdc

# STANDALONE
# The chip team has none of the sign-off command's helpers, so the SDC may
# neither name them nor source any file, and source is disabled while the
# SDC is read.
set stream [open $::env(VIEWS)/$name]
set text [read $stream]
close $stream
foreach pattern {{^\s*source\M.*} {\S*sdc\.tcl} {\S*clocks_and_ports\.tcl} {\S*mean_arrival\S*} {\S*mean_clock_arrival\S*}} {
  if {[regexp -line -- $pattern $text found]} {
    fail "$name has \"[string trim $found]\""
  }
}
rename ::source ::source_file
proc ::source {args} {
  fail "$::name sources [lindex $args end]"
}
read_sdc $::env(VIEWS)/$name

# CLOCKS
foreach clock {clk reg_clk tap_tck} {
  if {[get_clocks -quiet $clock] eq {}} {
    fail "$name defines no clock $clock"
  }
}

# PORT BUDGETS
# Only the clocks and the three asynchronous resets go without an input
# delay, and no output goes without an output delay.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set report [sta::redirect_string_end]
set allowed {rst_n reg_rst_n tap_trst_n}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq {} || [regexp {^Warning: There (is|are) \d+ (input|output) ports? missing set_(input|output)_delay\.$} $line]} continue
  if {$line ni $allowed} {
    fail "$name leaves $line without a port delay"
  }
}
puts END
EOF

COMMON_ENV=(COMMON="$OUT/common.tcl" VIEWS="$VIEWS" PORTS="$OUT/ports.txt")

# 1 FILES
FILES=(nunatak_fw.gds nunatak_fw.v nunatak_fw.lef)
for corner in "${CORNERS[@]}"; do
    FILES+=("nunatak_fw_$corner.spef")
    for mode in "${MODES[@]}"; do
        FILES+=("nunatak_fw_${mode}_$corner.lib" "nunatak_fw_${mode}_$corner.sdc")
    done
done
reasons=()
for file in "${FILES[@]}"; do
    [ -s "$VIEWS/$file" ] || reasons+=("$file missing or empty")
done
report_item "1 files" "all ${#FILES[@]} views present and not empty in $VIEWS"

# NETLIST PORTS
# The slow session also writes the netlist's ports, which items 2, 3 and 5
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

# 3 ANTENNA AREAS
reasons=()
if [ "$PORT_COUNT" -eq 0 ]; then
    reasons+=("no port list, since the netlist did not link (see $OUT/netlist_slow.log)")
else
    env VIEWS="$VIEWS" TECH_LEF="$TECH_LEF" STDCELL_LEF="$STDCELL_LEF" SRAM_LEF="$SRAM_LEF" \
        STDCELL_LIB="${STDCELL_LIB[slow]}" SRAM_LIB="${SRAM_LIB[slow]}" \
        timeout "${MINUTES}m" openroad -python -no_init -no_splash -threads 1 -exit "$OUT/antenna.py" > "$OUT/antenna.log" 2>&1
    reason=$(problem "$OUT/antenna.log" $?)
    [ -n "$reason" ] && reasons+=("$reason")
fi
PIN_COUNT=$(awk '$1 == "VALUE" && $2 ~ /^[0-9]+$/ { print $2 }' "$OUT/antenna.log" 2>/dev/null)
report_item "3 antenna areas" "${PIN_COUNT:-no} signal pins state, on their own layer, the gate and diffusion areas that their nets reach in the netlist"

# 4 PARTIAL METAL AREAS
reasons=()
env VIEWS="$VIEWS" timeout "${MINUTES}m" python3 "$OUT/partial_metal.py" > "$OUT/partial_metal.log" 2>&1
reason=$(problem "$OUT/partial_metal.log" $?)
[ -n "$reason" ] && reasons+=("$reason")
PARTIAL_COUNT=$(awk '$1 == "VALUE" && $2 ~ /^[0-9]+$/ { print $2 }' "$OUT/partial_metal.log" 2>/dev/null)
report_item "4 partial metal areas" "${PARTIAL_COUNT:-no} signal pins state a positive partial metal area on their own pin layer"

# 5 TIMING VIEWS
# A fast view written with the slow corner loaded as well carries nearly the
# slow clock-to-output, within 1% of it at the chip-top load. The kit's fast
# cells take about 0.42 of their slow delay and the fast extraction 0.79 of
# the slow capacitance, so a true fast view stays under 0.8 of the slow
# figure, and 0.9 is required. The typical view must lie between the two.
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
        if [ -z "${DELAY[slow]}" ] || [ -z "${DELAY[typ]}" ] || [ -z "${DELAY[fast]}" ]; then
            reasons+=("$mode: no clock-to-output figure for verdict_valid at every corner")
        elif ! awk -v fast="${DELAY[fast]}" -v slow="${DELAY[slow]}" -v limit="$FAST_LIMIT" 'BEGIN { exit !(fast < limit * slow) }'; then
            reasons+=("$mode: clock to verdict_valid is ${DELAY[fast]} ns in the fast view, not below $FAST_LIMIT of ${DELAY[slow]} ns in the slow view")
        elif ! awk -v fast="${DELAY[fast]}" -v typical="${DELAY[typ]}" -v slow="${DELAY[slow]}" 'BEGIN { exit !(fast < typical && typical < slow) }'; then
            reasons+=("$mode: clock to verdict_valid is ${DELAY[typ]} ns in the typical view, outside ${DELAY[fast]} to ${DELAY[slow]} ns")
        else
            figures+=("$mode ${DELAY[fast]}/${DELAY[typ]}/${DELAY[slow]}")
        fi
    done
fi
report_item "5 timing views" "$((${#MODES[@]} * ${#CORNERS[@]})) views match the $PORT_COUNT ports and hold the key-link arcs, clock to verdict_valid fast/typ/slow in ns, fast below $FAST_LIMIT of slow: $(IFS=,; echo "${figures[*]}" | sed 's/,/, /g')"

# 6 NETLIST AND PARASITICS
reasons=()
for corner in "${CORNERS[@]}"; do
    [ -n "${NETLIST_PROBLEM[$corner]}" ] && reasons+=("$corner: ${NETLIST_PROBLEM[$corner]}")
done
report_item "6 netlist and parasitics" "links at the ${CORNERS[*]} corners, and each SPEF annotates every net with a driver and a load (slow ${NETLIST_UNLOADED[slow]}, typ ${NETLIST_UNLOADED[typ]}, fast ${NETLIST_UNLOADED[fast]} drivers without a load left out)"

# 7 MODE CONSTRAINTS
reasons=()
for mode in "${MODES[@]}"; do
    for corner in "${CORNERS[@]}"; do
        reason=$(run_sta constraints "constraints_${mode}_$corner" "${COMMON_ENV[@]}" MODE="$mode" CORNER="$corner" \
            STDCELL_LIB="${STDCELL_LIB[$corner]}" SRAM_LIB="${SRAM_LIB[$corner]}")
        [ -n "$reason" ] && reasons+=("$mode $corner: $reason")
    done
done
report_item "7 mode constraints" "$((${#MODES[@]} * ${#CORNERS[@]})) SDCs read on the netlist without sign-off helpers, an error or a warning, with every port but the clocks and resets budgeted"

echo "$PASSED passed, $FAILED failed"
[ "$FAILED" -eq 0 ]
