# PORTS, FUNCTIONAL MODE
# The chip reset rises only while the SPI bus is idle, so it is timed against the falling edge
# of spi_clk, like the chip select.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 10.0]

# Nothing samples the chains in functional mode: scan_in is a quiet input, and the scan outputs
# are gated constant by test_mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

# PORTS, SCAN SHIFT
# The tester drives and strobes every pin against the 40 ns scan clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# BOARD
# Every input is driven as by a buffer of drive 4, and every output drives the board's 10 pF.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

# OUTPUT PADS
# Every output pad drives the board's 10 pF. The pads' own limits (2.1 to 6.5 pF and a 1.2 ns
# edge) lie below any board load, while their delay tables reach 30 pF, so the outside pins are
# held to the tables' range and the edge is paid for in the port budgets.
[[timing.macro_pin]]
name = [
  "gen_host_data[0].u_pad/pad",
  "gen_host_data[1].u_pad/pad",
  "gen_host_data[2].u_pad/pad",
  "gen_host_data[3].u_pad/pad",
  "gen_host_data[4].u_pad/pad",
  "gen_host_data[5].u_pad/pad",
  "gen_host_data[6].u_pad/pad",
  "gen_host_data[7].u_pad/pad",
  "u_pad_host_valid/pad",
  "u_pad_host_last/pad",
  "u_pad_trigger/pad",
  "u_pad_spi_miso/pad",
  "gen_scan_out[0].u_pad/pad",
  "gen_scan_out[1].u_pad/pad",
  "gen_scan_out[2].u_pad/pad",
  "gen_scan_out[3].u_pad/pad",
  "gen_scan_out[4].u_pad/pad",
  "gen_scan_out[5].u_pad/pad",
  "gen_scan_out[6].u_pad/pad",
  "gen_scan_out[7].u_pad/pad",
  "gen_scan_out[8].u_pad/pad",
  "gen_scan_out[9].u_pad/pad",
]
reason = "output pads driving the 10 pF board load, which their Liberty limits do not allow for but their delay tables cover"

# DECKS
# The kit's extra rules run flat, one deck a core, and held the partition's drc check for 32
# minutes at 1 mm2. The chip is 9.8 mm2 and filled on every layer, so they are left out as at a
# release. The partition, whose cells and flow the chip shares, is checked with them.
# The kit's rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a run of 50 um)
# runs in the chip's own deck, since the kit's deck passes two such lines 2.0 um apart over the
# whole width of the core; the partition draws no TopMetal2.
[decks]
extra_rules = false
own = ["signoff/decks/topmetal2_wide_space.drc"]

# CORNERS
# The pads' own Liberty joins each corner at the core supply of that corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/giresun_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/giresun_rx_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "demod"
lef = "build/flow/demod/views/demod.lef"
gds = "build/flow/demod/final/demod.gds"
lib = { slow = "build/flow/demod/views/demod_slow.lib", typical = "build/flow/demod/views/demod_typ.lib", fast = "build/flow/demod/views/demod_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's two chains are stitched after the first global placement"

# MUTANTS
[[mutants.keep]]
module = "scan_gate"
reason = "its input is a scan chain, which exists only once the layout stitches it; the RTL ties every chain output low"

# CROSSINGS
# Only functional mode is searched, because in shift every domain runs on the scan clock.
[[crossing]]
scheme = "synchroniser"
from = [
  "u_adc_capture.write_gray",
  "u_adc_capture.read_gray",
  "u_host_path.g_fifo[*].u_fifo.write_gray",
  "u_host_path.g_fifo[*].u_fifo.read_gray",
]
reason = "FIFO pointers in Gray code, registered in their own domain and stepped by at most one place a cycle, so every synchronized value is the old or the new pointer. A pointer that a domain reset returns to zero is not used on the far side until the reset has ended. The capture FIFO's read pointer is cleared while the adc side is held in reset, its write pointer while the core's read side is disarmed and cleared, and the record FIFOs' read pointers while the core takes the stored base alone as the read position, until the host side's ready flag has crossed back"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_adc_capture.ready",
  "u_adc_capture.lost_toggle",
  "u_host_path.ready",
  "u_host_path.u_output.stop_ack",
  "u_reset_control.host_stop_request",
  "u_reset_control.u_adc_monitor.toggle",
  "u_reset_control.u_host_monitor.toggle",
  "u_spi_slave.write_toggle",
  "u_spi_slave.read_toggle",
  "u_registers.read_done_toggle",
]
reason = "single-bit levels and toggles, each into a two-flop synchronizer: the ready flags of the adc and host sides, the host stop request and its acknowledge, the clock monitors' toggles, the lost-word toggle, and the SPI access and read-return toggles. The fastest toggle changes once an adc_clk cycle (12.5 ns) into the 7.5 ns core clock, and the SPI toggles once a frame, so no change is missed. The lost-word toggle is compared a cycle behind the adc ready flag, so its clear by an adc reset is masked whichever synchronizer resolves first"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_spi_slave.*"]
reason = "the SPI registers have no reset synchronizer, so that the first frame after a chip reset is served whole. rst_n rises only while spi_cs_n is high and spi_clk idles low, so its release is timed against spi_clk as recovery and removal in the functional constraints, and the frame logic then stays in reset until spi_cs_n falls"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = [
  "rst_n",
  "u_reset_control.adc_restart",
  "u_reset_control.host_reset",
  "u_reset_control.host_output_reset",
]
reason = "the chip reset pin and the core's adc and host reset requests clear a domain's reset synchronizer asynchronously, and the synchronizer releases the domain on two edges of its own clock, so a stopped domain stays in reset until its clock returns. Each request is a core register joined to rst_n by one AND gate, so it cannot glitch"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.access_address", "u_spi_slave.write_data"]
to = ["u_registers.access_address", "u_registers.access_data"]
reason = "SPI address and write data, held in the SPI registers. The address changes at bit 8 of a frame with the read toggle, and the write data at bit 32 with the write toggle. The core takes them in the cycle after the toggle leaves its synchronizer, at least two core cycles after their launch, and the crossings' 7.5 ns bound keeps every bit within that. Frames are at least 100 ns apart, so neither changes before the core has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_spi_slave.shift_out"]
reason = "register read data, loaded in the core with the read-return toggle and held until the next read. The SPI shift register takes it at bit 16 only once that toggle has left its synchronizer and matches the frame's read toggle, at least one spi_clk cycle after the data settled, and loads zero otherwise. The next read starts at bit 8 of a later frame"

[[crossing]]
scheme = "qualified"
from = ["u_adc_capture.memory"]
to = ["u_adc_capture.word"]
reason = "capture FIFO entries, written in the adc_clk cycle that advances the write pointer and taken in the core only once that pointer has left its synchronizer, so an entry has been stable for two core cycles when it is read. The adc reset clears the entries only after the core has drained the FIFO, and the read enable falls in the cycle that requests that reset"

[[crossing]]
scheme = "qualified"
from = ["u_host_path.g_fifo[*].u_fifo.base"]
to = ["u_host_path.g_fifo[*].u_fifo.read_issued", "u_host_path.g_fifo[*].u_fifo.u_sram.u_macro.*"]
reason = "record FIFO base, the read position that a host reset keeps. The core changes it only in the cycle that requests the host reset, with the host output already held in reset, so a read that the host side starts in the first nanoseconds of that cycle is cleared by the reset together with its data. After the reset the read enable stays low until the host side's ready flag rises, at least three host_clk edges after the reset synchronizer has released the host side, and from then on the base is constant"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch places where a top chain passes from one clock tree to another. Each is open while the launching register's clock is low, which gives the next register half a shift cycle of hold, and its output reaches only that register's scan input, which scan_en deselects in functional mode"
