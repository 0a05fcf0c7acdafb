KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
LIBERTY="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# CELL MODELS
# Cell functions come from the kit's Liberty through Yosys, as flops with
# nonblocking updates. The kit's Verilog models cannot serve in Verilator:
# their flops and latches leave reset only through RESET_B copies that a
# $recrem check drives, and their UDP flops update within the clock edge, so
# a flop behind a clock gate takes the bit its neighbour has just launched.
# The clock gate, which Yosys leaves out, has a model of its own.
cell_models() {
    local out=$1
    local netlist=$2
    local unmodelled
    shift 2
    if ! yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1; then
        fail "no cell models from $LIBERTY, see $out/cells.log"
    fi
    unmodelled=$(comm -23 \
        <(grep -oE '^ *(sg13g2|RM_IHPSG13)_[A-Za-z0-9_]+ ' "$netlist" | tr -d ' ' | sort -u) \
        <( (grep -hoE '^module [A-Za-z0-9_]+' "$out/cells.v" "$@" | awk '{print $2}') | sort -u))
    [ -z "$unmodelled" ] || fail "no model for: $unmodelled"
}

# BUILD
# Initial values are random, since no result may depend on them.
build_bench() {
    local top=$1
    local out=$2
    local program=$3
    local name=$4
    shift 4
    if ! verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
            --x-initial unique --x-assign unique -Itb \
            --top-module "$top" --Mdir "$out/obj" -o "$program" \
            "$out/cells.v" "$@" > "$out/build.log" 2>&1; then
        grep -m 5 '%Error' "$out/build.log"
        fail "$name does not build, see $out/build.log"
    fi
}
