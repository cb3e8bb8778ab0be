Integration notes
=================

These notes are for the module board and its controller, for chip
integration, and for the group that places the analog block. The pins,
formats and register fields are in doc/interface.rst, and the pad positions in
doc/pinout.rst.

Clocks and links
----------------

The module controller forwards hit_clk (100 MHz) with the hits and receives it
back as seg_clk with the segments. clk_core (137.5 MHz) comes from its own
oscillator, and TCK from the module's JTAG controller at up to 20 MHz. The
three are asynchronous to one another, and no phase relation is assumed.

The hit link has no back-pressure. The chip absorbs a full-rate burst in its
16-entry input FIFO and its 128-slice ring, and counts whatever it has to
drop. The segment link carries one segment every two link cycles, 5.8 segments
for each 16-cycle slice. A workload that produces more segments than that for
long enough fills the output FIFO, then the ring, and slices are dropped
whole. The overflow pin reports every loss until the controller reads STATUS.

A receiver takes the word with seg_valid high as bits 31:16 and the next word
as bits 15:0. It should check the stop bit (bit 0) and the parity (bit 31),
and discard a segment that fails either, because that is what a reset in the
middle of a segment leaves.

Board loads
-----------

The outputs are specified for these loads: 8 pF on seg_clk, seg_data and
seg_valid, 5 pF on overflow and tdo. The east output pads' Liberty
characterisation stops at 2.1 pF (16 mA) and 2.6 pF (30 mA), below the 8 pF
load, although their delay tables reach 15 and 30 pF; the sign-off holds them
to the table range.

Reset and start-up
------------------

1. Hold rst_n low for at least 30 ns and trst_n low for at least 50 ns with
   all three clocks running.
2. Release both. The chip accepts hits from the third rising edge of hit_clk
   after rst_n rises.
3. Write CONFIG if the default idle timeout (64 core cycles) does not suit the
   module's hit timing. The timeout must be longer than the longest gap between
   two hits of one slice, and shorter than 63 slice periods, so that a slice 64
   or more tags later never finds the previous one still open.

rst_n alone clears the data path and the counters and keeps the CONFIG
setting. trst_n alone, or five TCK cycles with TMS high, resets the TAP;
trst_n also returns CONFIG to its defaults, in the core as well.

JTAG chain
----------

The TAPs of all chips on a module are daisy-chained from TDI to TDO. Each chip
has a 4-bit instruction register, and a chip not addressed is put in BYPASS.
TDO changes on the falling edge of TCK and is high impedance outside the shift
states. The TDO output timing misses its budget at the slow corner
(signoff/pending), so a long chain may need a slower TCK.

To read STATUS, load the STATUS instruction, spend at least four TCK cycles in
Run-Test/Idle, then scan the 91-bit register and check bit 0 (valid). Reading
STATUS clears the overflow pin.

Memory test
-----------

With no traffic, load MBIST, scan in a 1 in bit 0 and pass Update-DR. The run
takes about 2,600 core cycles (19 us). Then scan the MBIST register: bit 0
(done) must be 1 and bits 10:1 zero. The test overwrites the hit maps and the
output FIFO, so pulse rst_n before traffic resumes.

Scan test
---------

Tie test_mode low on the module. On the tester, test_mode high selects scan:
hit_valid is the scan enable, hit_data[15:0] the scan inputs, seg_data[15:0]
the scan outputs, clk_core the scan clock at up to 20 MHz, and trst_n is held
low.

Hand-off views
--------------

``make views`` writes the views of the final layout into build/views, and
``make signoff`` builds them as well. They are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - lichen_chip.gds
     - merged layout with pads, seal ring and fill, a copy of the flow's final GDS
   * - lichen_chip.lef
     - abstract of the die, with a pin on each bond pad (TopMetal2, 70 um) and
       the supply pads as ports of VDD, VSS, IOVDD and IOVSS
   * - lichen_chip.v
     - final netlist without physical-only cells (filler, decap, antenna
       diodes, pad fillers, corners and bond pads)
   * - lichen_chip_physical.v
     - final netlist with every cell and the supply connections, for LVS
   * - lichen_chip_MODE.sdc
     - constraints of each mode (func, scan_shift, scan_capture, mbist, jtag)
       with the built clock trees propagated
   * - lichen_chip_CORNER.spef
     - parasitics at the slow, typ and fast corners
   * - lichen_chip_CORNER.lib
     - timing model of the chip at its pins at the slow, typ and fast corners
   * - lichen_chip_func_model.sdc
     - the constraints that the timing models were written from

The kit's extraction rules are nominal, so the typ SPEF is the extraction
itself, and the slow and fast SPEF scale every capacitance by 1.12 and 0.88,
which is how the sign-off timing takes maximum and minimum RC. Resistance is
the same in all three.

Each timing model is written in an openroad session that holds only its own
corner's Liberty, from the functional mode's constraints with two changes. The
board drivers (``set_driving_cell``) are left out, so the input arcs start at
the pin and the board's own driver must be added by whoever uses the model.
The generated clock clk_seg is left out too, so seg_clk appears as an output
timed from hit_clk, like seg_data and seg_valid. Supply pins are ``pg_pin``
groups with the corner's voltages.

The models hold the delays without the 5% derates of the sign-off, because
the model writer leaves derates out, so a user of the model applies them. A
late delay of the model times 1.05 gives what the flat timing of the same
layout reports (seg_data after hit_clk at 8 pF, for example, at the slow and
the fast corner).

Note that the views are taken from whatever final layout there is, signed
off or not. What sign-off still misses is listed in signoff/pending, and the
port timing in the models is that of the layout as it stands.

Sign-off summary
----------------

The sign-off record that goes with the views is written from the report of
the last ``signoff run signoff/lichen_chip.toml`` by ``make
signoff-summary``, which runs nothing itself. It reads
build/signoff/lichen_chip/report.json and writes runs/signoff_release.rst
(``SIGNOFF_REPORT`` and ``SIGNOFF_SUMMARY`` name others), with the verdict
line (taken from the run's output when ``SIGNOFF_LOG`` names it), one row
for each check and the figures. The script stops with an error
on a report that is missing or that it cannot read completely, so a check
without its result is never shown as passed. Note that the record states the
verdict of whatever run wrote the report, and only a whole run with SIGNOFF
PASS is a sign-off.

Analog block
------------

ana_bias_0, ana_bias_1, ana_vref and ana_temp belong to the SiPM bias-trim
DAC and temperature sensor. The analog group places them later in a notch at
the north-east corner of the core, and until then the chip holds a black box
there, ``lichen_analog`` (instance u_analog). Its views are:

* views/lichen_analog.lef, with the outline, the pins and the obstructions;
* views/lichen_analog_slow.lib, views/lichen_analog_typ.lib and
  views/lichen_analog_fast.lib, with the pins and the area, and no timing arcs;
* rtl/lichen_analog.v, an empty module with the four analog pins.

The block is 457.44 um square. It is placed unrotated (R0) at (1769.76,
1780.32) um, so that its north edge lies on the core's and its west edge on
the notch's. The reserved outline is the notch, from (1769.76, 1767.84) to
(2239.68, 2237.76) um, a quarter of the core width (1,879.68 um) on a side,
so the notch is 12.48 um wider and taller than the block and that room lies
east and south of it. The west edge is the notch's so that the TopMetal2
stubs to the block's supply pins end on the notch's outline. The notch is a
full placement and routing blockage; on Metal1 to Metal5 the blockage
reaches 1 um beyond its west and south edges, so that no wire on a track at
the edge reaches into it. The standard-cell rows stop at least 10 um short
of it on the west and south. No strap or ring enters it, and on TopMetal1
and TopMetal2 the keep-out reaches on to the pad ring, where the wires of
the analog pads run. These coordinates are those of the present floorplan
(floorplan stage of the flow), which derives them from the core size, so a
new floorplan moves them.

.. list-table:: Pins of lichen_analog (positions from the block's lower left corner)
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Shape (um)
     - Connection
   * - ana_bias_0
     - analog, inout
     - Metal4
     - 56.18 to 58.18 by 455.44 to 457.44
     - analog pad ana_bias_0
   * - ana_bias_1
     - analog, inout
     - Metal4
     - 170.54 to 172.54 by 455.44 to 457.44
     - analog pad ana_bias_1
   * - ana_vref
     - analog, inout
     - Metal4
     - 284.90 to 286.90 by 455.44 to 457.44
     - analog pad ana_vref
   * - ana_temp
     - analog, inout
     - Metal4
     - 399.26 to 401.26 by 455.44 to 457.44
     - analog pad ana_temp
   * - VDD
     - power
     - TopMetal2
     - 0 to 10 by 209 to 219
     - core VDD
   * - VSS
     - ground
     - TopMetal2
     - 0 to 10 by 246.8 to 256.8
     - core VSS

The analog pins sit on the north edge, and each pad stands straight above its
pin on the north edge of the die. The supply pins face the core on the west
edge, where a TopMetal2 stub from the core ring's stripe ends exactly on the
block's outline. The Liberty views give VDD and VSS as ``pg_pin`` at the
corner's core voltage (1.08, 1.20 and 1.32 V). The Verilog model has no
supply ports, so u_analog's VDD and VSS appear only in
lichen_chip_physical.v.

The LEF obstructs every layer over the whole block, except 1 um around each
analog pin on Metal4 and 5 um around each supply pin on TopMetal2. The chip
therefore routes nothing over the block, and the block may use every layer
inside its outline. In the merged GDS the cell ``lichen_analog`` holds only
the outline, the pin shapes and their labels, and the analog group's layout
replaces that cell.

These points are open:

* The black box has only the core supply. A supply or ground of the block's
  own would need new pins on the view and, if it comes from the board, pads
  that the pad plan does not have.
* The block's supply current is not known, so the static drop on its supply
  is not estimated.
* The analog pins carry a placeholder capacitance of 0.01 pF and no timing,
  and the analog pads pass them straight through.
* DRC and LVS of the merged GDS have only been run with the black box, never
  with the block's own layout.
