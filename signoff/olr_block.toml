# ------------------------------------------------------------------
# olr_block.toml   Layout, macros and checks of both grades
# ------------------------------------------------------------------

# Both grades judge the one layout. Their own files add the limits,
# the design description with its clock period, and the mode SDCs.

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# The RTL declares the scan ports, reads scan_in[31] and drives
# scan_out[31] through the two capture-enable bits, and ties the other
# scan outputs low. The layout swaps the flops and stitches chains 0 to 30.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains 0 to 30 are added by the layout"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.wr_gray", "u_sample_fifo.rd_gray",
          "u_sample_fifo.wr_up", "u_sample_fifo.rd_up",
          "u_sample_fifo.u_rd_peer_up_sync.stage[1]", "u_sample_fifo.u_wr_peer_up_sync.stage[1]",
          "u_ring_node.req", "u_regs.ack", "u_regs.core_ready"]
reason = "Gray pointers and restart flags of the sample FIFO; request, acknowledge and core-ready levels of the ring crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.memory"]
to     = ["u_sample_fifo.rd_data"]
reason = "FIFO words are read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_we", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "held by the ring node until the acknowledge returns, and taken once the synchronised request has been seen high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_status"]
reason = "held until the request falls, and taken once the synchronised acknowledge has been seen high"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_occ_core.u_rst.stage", "u_rst_core.stage", "u_rst_count.stage"]
reason = "core reset pin, released through synchronisers in clk_core and, for the ADC sample counter, in clk_smp"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_smp_n"]
to     = ["u_occ_smp.u_rst.stage", "u_rst_smp.stage"]
reason = "sample reset pin, released through synchronisers in clk_smp"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_ring_n"]
to     = ["u_rst_ring.stage", "u_regs.u_ring_up_sync.stage", "u_regs.u_ring_side_rst.stage"]
reason = "ring reset pin, released through synchronisers in clk_ring and, for the ring half of the register crossing, in clk_core"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_core_n", "rst_ring_n", "rst_smp_n"]
reason = "in test modes the reset synchronisers are bypassed and the tester holds every reset pin inactive"

# ------------------------------------------------------------------
# Port registers clocked apart
# ------------------------------------------------------------------

[[timing.offset]]
name   = ["u_occ_core.capture_enable*", "u_occ_smp.capture_enable*"]
reason = "the capture-enable bits are clocked at the OCCs near the clock pins, ahead of the trees they gate, so that they hold through capture; chain 31 is timed against their own clock arrival"

# ------------------------------------------------------------------
# Capture-mode run of the same testbench
# ------------------------------------------------------------------

# Switches test_mode once, so it stays out of the bench's runs on netlists,
# where the stitched chains would be shifted by its patterns.
[[extra_bench]]
top      = "olr_tb"
files    = ["tb/olr_tb.sv"]
plusargs = ["+test=capture"]

# ------------------------------------------------------------------
# STATUS clear and ID
# ------------------------------------------------------------------

[[extra_bench]]
top      = "olr_tb"
files    = ["tb/olr_tb.sv"]
plusargs = ["+test=status"]

# ------------------------------------------------------------------
# Lander path across epoch loads
# ------------------------------------------------------------------

# Drives the whole block through its ports with a known tone and two
# epochs a lander, and checks every record against its own reference,
# for the mutants that the sustained runs leave alive.
[[extra_bench]]
top   = "olr_path_tb"
files = ["tests/benches/olr_path_tb.sv"]

# ------------------------------------------------------------------
# Lander without a schedule
# ------------------------------------------------------------------

[[extra_bench]]
top      = "olr_schedule_tb"
files    = ["tests/benches/olr_schedule_tb.sv"]
plusargs = ["+test=unscheduled"]

# ------------------------------------------------------------------
# Next set withdrawn at load
# ------------------------------------------------------------------

[[extra_bench]]
top      = "olr_schedule_tb"
files    = ["tests/benches/olr_schedule_tb.sv"]
plusargs = ["+test=withdraw"]

# ------------------------------------------------------------------
# Faults the benches must catch
# ------------------------------------------------------------------

# The schedule faults fail only the schedule bench, an extra bench. The
# bench check runs the design's runs alone, and the coverage check stops
# on a failing run without an item that goes from pass to fail, so both
# faults are judged by the schedule bench's own target.

[[fault]]
patch = "tb/faults/twiddle_bit.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/sample_q_load.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/ack_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/update_slot_index.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/gate_enable_miss.patch"
fails = "bench"

[[fault]]
patch   = "tb/faults/turn_waits.patch"
command = "make schedule-bench"
says    = "schedule unscheduled: fail"

[[fault]]
patch   = "tb/faults/poll_stale_hit.patch"
command = "make schedule-bench"
says    = "schedule withdraw: fail"
