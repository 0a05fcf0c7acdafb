include = "signoff/nunatak_fw.limits.toml"
design = "design.json"

[vars]
stage = "6_final"                  # -D stage=3_5_place_dp judges the placed database
variant = "base"                   # -D variant=NAME judges another flow variant
workload = "test=tap_bist"         # bench run and window whose activity gives power and IR
power_from = "bist_start_ns"       # drop: March C- in the BIST run, or the sustained stream
power_to = "bist_end_ns"           # of the traffic run (test=workload, workload_start_ns to
                                   # workload_end_ns), whichever has more power

[files]
synth = "build/flow/results/ihp-sg13g2/nunatak_fw/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/nunatak_fw/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/nunatak_fw/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_fault_model.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# SUPPLY TAPS AND WORKLOAD
# Five taps per rail on each of the north and south edges, as the power grid
# stage writes them. They follow the die until the outline is frozen, and the
# floorplan check compares them with the pins.
[power]
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["TopMetal1", 280.92, 5.00], ["TopMetal1", 280.92, 1912.72], ["TopMetal1", 856.26, 5.00], ["TopMetal1", 856.26, 1912.72], ["TopMetal1", 1431.62, 5.00], ["TopMetal1", 1431.62, 1912.72], ["TopMetal1", 2006.96, 5.00], ["TopMetal1", 2006.96, 1912.72], ["TopMetal1", 2582.32, 5.00], ["TopMetal1", 2582.32, 1912.72]]
sources.VSS = [["TopMetal1", 294.42, 5.00], ["TopMetal1", 294.42, 1912.72], ["TopMetal1", 869.76, 5.00], ["TopMetal1", 869.76, 1912.72], ["TopMetal1", 1445.12, 5.00], ["TopMetal1", 1445.12, 1912.72], ["TopMetal1", 2020.46, 5.00], ["TopMetal1", 2020.46, 1912.72], ["TopMetal1", 2595.82, 5.00], ["TopMetal1", 2595.82, 1912.72]]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched from placement. Until then the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches at each end of the reg_clk run inside its chain, where the chain passes between clk and reg_clk flops"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_csr.acknowledge_level", "u_tap.bist_mode", "u_tap.run_request", "u_mbist.bist_done", "u_mbist.run_acknowledge"]
reason = "register-port request and acknowledge levels, BIST mode and the BIST run request into clk, and BIST done and the run acknowledge into tap_tck, each through a two-flop synchronizer. The run acknowledge rises a clk cycle after done clears, so the TAP never sees the acknowledge ahead of the cleared done"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_address", "u_reg_port.request_write_data", "u_reg_port.request_write", "u_reg_port.request_after_reset"]
reason = "held by the register port while its request level is high, and sampled by the core only after the synchronized request. request_after_reset can also clear while the level is high, but only as rst_n is asserted, which holds the capturing core registers in reset until two clk edges after the release"

[[crossing]]
scheme = "qualified"
from = ["u_csr.acknowledge_read_data"]
reason = "held by the core while its acknowledge level is high, and sampled by the register port only after the synchronized acknowledge. The port takes no acknowledge until two reg_clk edges after a core reset is released, when its synchronizer holds only levels raised after the reset, so data cleared by the reset is never sampled"

[[crossing]]
scheme = "qualified"
from = ["g_rule[*].u_bank.bist_fail", "g_conn[*].u_bank.bist_fail"]
reason = "sticky fail flags, which change only while done is 0: they clear at the end of a run's entry and are set during the March, and a core reset leaves them. The TAP raises its run request at the Update-IR and captures the flags into MBIST_STATUS only while its synchronized done is 1 and that request has been acknowledged. A core reset clears that synchronized done at once, whatever TCK does, long before the run that follows clears the flags at its entry"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain it resets (rst_n in clk, and in reg_clk for the register port's acknowledge; reg_rst_n in reg_clk)"

[[crossing]]
scheme = "other"
from = ["u_reset_sync_core.released"]
to = ["u_tap.u_done_sync.*"]
reason = "the core reset, as released in clk, also clears the TAP's done synchronizer, so that the TAP stops showing done from the reset on even with TCK stopped. Assertion is asynchronous. Its input, BIST done, is 0 while the core is in reset and until a run has finished after the release (at least 5,120 clk cycles), so the release cannot change either flop, whatever its timing to tap_tck"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST resets the TAP controller, IR, mode registers and run request directly, as IEEE 1149.1 allows, and the tester releases it with TCK stopped"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers pass the reset pin straight to the registers, so the tester controls every reset and holds it inactive through capture"

# PLANTED FAULTS
[[fault]]
patch = "tests/cases/fault_bist_guard.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_status_order.patch"
fails = "bench"

[[fault]]
name = "fifo_reset"
patch = "tests/cases/fault_fifo_reset.patch"
command = "bash scripts/xcheck.sh"
says = "xcheck rtl: FAIL"

[[fault]]
name = "scan_length_off"
build = "awk -f tests/cases/scan_shift_length_off.awk runs/chain_report.txt > build/scan_length_off.txt && mv build/scan_length_off.txt runs/chain_report.txt"
command = "bash scripts/scan_shift.sh"
says = "7 passed, 1 failed"
needs = ["build/flow/results/ihp-sg13g2/nunatak_fw/base/3_6_scan_stitch.odb"]

[[fault]]
name = "scan_broken_si"
build = "openroad -exit -no_splash tests/cases/scan_broken_si.tcl"
command = "bash scripts/scan_shift.sh"
says = "7 passed, 1 failed"
needs = ["build/flow/results/ihp-sg13g2/nunatak_fw/base/3_6_scan_stitch.odb"]

[[fault]]
name = "bist_expect_good"
patch = "tests/cases/bist_expect_good.patch"
command = "bash scripts/bist_netlist.sh"
says = "2 passed, 1 failed"
needs = ["build/flow/results/ihp-sg13g2/nunatak_fw/base/6_final.v"]

# HAND-OFF VIEWS
# The committed abstract and timing views must equal those that make views
# writes from the final database.
[[rebuilt]]
committed = "views/nunatak_fw.lef"
built = "build/flow/results/ihp-sg13g2/nunatak_fw/$variant/views/nunatak_fw.lef"

[[rebuilt]]
committed = "views/nunatak_fw_*.lib"
built = "build/flow/results/ihp-sg13g2/nunatak_fw/$variant/views/nunatak_fw_*.lib"
