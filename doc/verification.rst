Verification
============

The top-level testbench (``tb/ase_tb.sv``) drives the block from files that the reference model writes, and
compares every surface word, and the image where a case asks for it, with the model's results bit for bit.

Test cases
----------

Each case is a folder ``tests/cases/NAME/`` written by ``model/ase_cases.py``. Every file is read with
``$readmemh``, one value a line.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Contents
   * - ``meta.hex``
     - 8 hex digits
     - Line 0: number of frames. Line 1: transmits a frame (1 to 4). Line 2: number of lines in ``regs.hex``.
       Line 3: 1 if ``image.hex`` is present.
   * - ``regs.hex``
     - 14 hex digits: ``when[15:0]``, ``address[7:0]``, ``data[31:0]``
     - Register writes in order. ``when`` = 0xFFFF: before the first transmit. Otherwise ``when`` = 4f + t: the
       write is made while transmit t of frame f is being captured, after its 512th beat has been sent.
   * - ``wavelet.hex``
     - 2 hex digits
     - 16 signed 8-bit values ``W[0]`` to ``W[15]``.
   * - ``echo.hex``
     - 14 hex digits: ``arrival0[11:0]``, ``amplitude0[7:0]``, ``arrival1[11:0]``, ``amplitude1[7:0]``,
       ``seed[15:0]``
     - One line for each transmit sent (in order) and channel: line ``64 n + c`` for transmit ``n`` of the
       case and channel ``c``.
   * - ``surface.hex``
     - 16 hex digits
     - The 64 expected surface words of each frame, frame after frame.
   * - ``image.hex``
     - 4 hex digits
     - The expected image after the last frame, pixel (x, r) on line 96x + r.

Samples. Sample ``s`` (0 to 1,023) of channel ``c`` in a transmit is

``sat(((A0 * W[s - arrival0]) >> 7) + ((A1 * W[s - arrival1]) >> 7) + noise(s), -128, 127)``

where ``W[i]`` is 0 outside 0 to 15, the amplitudes are signed and ``>>`` is an arithmetic shift. ``noise`` comes
from a 16-bit Galois shift register that starts at ``seed`` and is stepped once before each sample (shift right,
then XOR with 0xB400 if the bit shifted out was 1). ``noise(s)`` is the register's low three bits less 4 after
``s + 1`` steps. With a seed of 0, ``noise(s)`` is 0.

The cases are written for ``ENV_TAPS`` = 11, and ``regs.hex`` sets every register that the case relies on,
including ``CTRL`` with ``TX_COUNT`` and ``RUN``. ``python3 model/ase_cases.py`` writes them again (``--env-taps``
for another filter length), and the model's test fails if the committed files differ from a fresh generation.

Cases
~~~~~

Echoes are placed by the path from the transmit element to the reflector and back to each element, in samples
of one-way travel less ``GATE_START``, with the 16-sample wavelet (3.5 cycles) centred on that time. The surface
cases use a curved reflector about 424 samples deep under a 12-sample pitch (``PITCH`` = 192), rows 0.5 sample
apart (``ROW_BASE`` = 6,400, ``ROW_STEP`` = 8) and ``GATE_START`` = 740. Each channel hears the specular echo
(amplitude 60 to 100) and a weaker echo from a deeper wall (30 to 45), with noise. The filter coefficients are a
Hann-windowed quadrature pair at the wavelet's frequency of 0.22 cycles a row. ``ENV_SHIFT`` keeps the filter
outputs below 2^16, and ``THRESHOLD`` is set where most columns are found within two rows of the true surface.
The point cases use point reflectors instead, at most two a transmit, and a threshold between the wanted columns
and all others.

The surface words see the filter and the magnitude only through the first peak of each column, so with the
full-scale pair and its large ``ENV_SHIFT`` a small arithmetic error seldom moves a result. The ``coefficients``
case therefore uses the same pair scaled to 64, with every coefficient moved to the nearest value whose two lowest
bits are set. Positive and negative values then use every bit position across the taps. In frame 0 ``ENV_SHIFT``
is 1 and ``THRESHOLD`` is set to the largest magnitude of one column, the first level in the order of the usual
score at which inverting any one bit of any coefficient changes the frame's surface words. Frame 1 inverts every
bit of every coefficient, which changes the sign of the filter but hardly its envelope, and sets its threshold in
the same way, so each coefficient bit is seen at both values. Frame 2 keeps those coefficients and raises
``ENV_SHIFT`` until every magnitude is below 128, where an error of a few LSB in a square moves a peak, with the
usual threshold.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames x transmits
     - Image
     - What it covers
   * - ``workload``
     - 3 x 4
     - no
     - Transmit elements 8, 24, 40 and 56, a surface that moves from frame to frame. 45 to 47 columns are found
       in each frame. Used for the throughput figure.
   * - ``single``
     - 4 x 1
     - yes
     - Single-transmit frames from element 32, 26 to 31 columns found.
   * - ``impulse``
     - 1 x 1
     - yes
     - Echoes only on channels 15, 16, 31, 32, 47 and 48, without noise, and a delay table that changes from row
       to row. The image shows any lane of the delay chain that holds the wrong entry at a partition boundary.
   * - ``edges``
     - 1 x 2
     - yes
     - Transmit elements 0 and 63, rows 6 samples apart from 300 samples and ``GATE_START`` = 700, so that lane
       sample indices run from below 0 through 0 and 1,023 to beyond 1,023. Echoes start at samples 0 to 11 and
       1,004 to 1,023, the second ones with negative amplitudes.
   * - ``none_found``
     - 1 x 1
     - no
     - ``THRESHOLD`` one above the largest magnitude, so no column is found and the solve is skipped.
   * - ``one_point``
     - 1 x 1
     - no
     - One reflector under column 40: one accepted point, skipped.
   * - ``two_points``
     - 1 x 1
     - no
     - Reflectors under columns 0 and 1, both accepted, with ``LAMBDA`` = 0xFFFF: the span of 1 is below the
       smallest span solved, so the frame is skipped.
   * - ``alternating``
     - 1 x 4
     - no
     - Eight reflectors under columns 10 to 13 and 40 to 43 with depths alternating by 50 rows. Six of the eight
       found columns are rejected by the median test, and the spline is solved on columns 10 and 40.
   * - ``settings``
     - 3 x 2
     - no
     - Writes during capture: ``ROW_BASE`` in frame 0 transmit 0 (from frame 1), ``LAMBDA`` in frame 0 transmit 1
       (from frame 0), and in frame 1 transmit 0 ``TX_ELEM`` and ``GATE_START`` (from frame 2) followed by
       ``MED_TOL`` and ``THRESHOLD`` (from frame 1). Transmit 1 of frames 0 and 1 must still be imaged with the
       settings copied at the frame's first transmit. Moving any write one frame later, or one frame earlier where
       that reaches another frame, changes the surface words, and so does imaging transmit 1 of frame 1 with the
       new elements.
   * - ``backpressure``
     - 3 x 1
     - no
     - Plain single-transmit frames for the run in which the testbench stalls the surface stream.
   * - ``coefficients``
     - 3 x 1
     - no
     - Transmit element 32 with the scaled filters above, 31, 40 and 31 columns found. Inverting any of the 240
       coefficient bits changes the words of frame 0, and likewise of frame 1. The settings of frames 1 and 2
       are written during their own capture.
   * - ``silence``
     - 2 x 1
     - no
     - Transmits without echoes or noise, so every pixel is 0, with ``ENV_SHIFT`` and ``THRESHOLD`` at 0. Frame 0
       has the scaled pair of the ``coefficients`` case and frame 1 its inverse, written during the frame's
       capture. Every product must be exactly 0 and no column is found. A negative Booth digit of a zero pixel
       gives a row of ones that only its increment cancels, so the carries run through the whole width of the
       product's adder rows, and because every other pixel is 0, a magnitude of 1 anywhere would be found.

Reference model
---------------

``model/ase_model.py`` follows :doc:`processing` bit for bit and applies the copy rules of the interface:
a write with ``when`` = 4f + t reaches imaging from frame f+1 and post-processing from frame f. It does not model
resets or timing. ``tests/test_model.py`` (pytest) checks it:

* the delay tables against ``math.sqrt``, and the sample index, partial sum range, peak and median rules;
* the spline against ``numpy.linalg.solve`` over 600 random solved frames and the worst placements, within
  0.035 rows, and the skip rules, including the case of columns 0 and 1 at the largest ``LAMBDA``;
* the normals against the exact unit normal for every slope from -65,535 to 65,535, within 1 LSB;
* the surface word layout and the noise register;
* that the committed cases equal a fresh generation, their outcomes above, and that the ``settings`` case
  changes when any of its timed writes is applied a frame early or late, or when frame 1 takes its new elements
  for its transmit 1;
* that in the ``coefficients`` case every coefficient has its two lowest bits set in frame 0 and is inverted in
  frame 1, that inverting any bit of any coefficient changes the words of either frame, and that the magnitudes of
  frame 2 are below 128.


Testbench
---------

``tb/ase_tb.sv`` holds ``ase_top`` once, as ``dut``, with its default parameters, and works only through its
ports. ``clk`` runs at the period given by ``+period_ns`` (8.333 ns unless given) and ``reg_clk`` at 40 ns,
started 1.3 ns later so that the two seldom share an edge. Both resets are low from time 0 and are released after
6 ``clk`` and 3 ``reg_clk`` cycles. The testbench changes every input on a falling edge of its clock and samples
every output on a rising edge. Verilator lets a non-blocking write made by a process that resumes on a rising edge
reach the design's flip-flops on that same edge, so inputs driven on rising edges would be taken one cycle early.

Each run loads a case, makes the writes of ``regs.hex`` marked 0xFFFF and then writes ``CTRL`` with ``RUN`` set
(``TX_COUNT`` from ``regs.hex``, or from ``meta.hex`` where ``regs.hex`` does not write ``CTRL``). A transmit
starts in the first cycle in which ``smp_ready`` is seen high, and its 1,024 beats follow one every other cycle.
The timed writes of a transmit start after its 512th beat, and the run fails if one of them is not acknowledged
before the transmit's last beat. Register accesses are made one at a time, in the order asked for, and a new
request rises in the ``reg_clk`` cycle after ``reg_ack`` is seen low.

Checks
~~~~~~

Every run makes these checks throughout:

.. list-table::
   :header-rows: 1

   * - Port
     - Check
   * - Sample bus
     - A model of the beat table in :doc:`interface` ("Sample bus") follows every beat with the ``smp_ready`` seen
       at the port and predicts ``ERROR.DROPPED``, ``FIRST`` and ``SPACING``. Beats in the 3 cycles after
       ``rst_n`` rises may or may not set a flag. ``smp_ready`` must be low while ``CTRL.RUN`` is clear, while
       ``rst_n`` is low and from the cycle after a transmit is accepted until its last beat.
   * - Surface stream
     - Every word taken is compared with ``surface.hex`` in bits 56 to 0. The frame field counts the frames
       streamed since the last core reset, the point field counts 0 to 63, and ``srf_last`` is high on point 63
       alone. ``srf_valid``, ``srf_data`` and ``srf_last`` hold while ``srf_ready`` is low. A point that is
       accepted must be found, every word of a frame carries the same ``skipped`` flag, and a skipped word has
       the normal (0, 16384) and, where the point is not accepted, depth 0. A word that no frame sent can
       explain fails the run.
   * - Register port
     - ``reg_ack`` rises only while ``reg_req`` is high and both resets are high, never falls while ``reg_req``
       is high, and is low within 0.5 ns of the fall of ``reg_rst_n``. Where neither reset has been seen low from
       240 ns before ``reg_req`` until ``reg_ack``, ``reg_ack`` rises at most 6 ``reg_clk`` cycles after
       ``reg_req``. The run prints the largest count.
   * - Resets
     - ``smp_ready``, ``srf_valid`` and ``srf_last`` are low within 0.5 ns of the fall of ``rst_n`` and stay low
       while it is low.

The interface gives no rate for the surface stream, so the cycles between the words of a frame are not checked.

At the end of each case the testbench waits for every frame to be streamed and then reads ``STATUS`` (busy bits
clear, the frames streamed, and the ``skipped`` flag and accepted points of the last frame as ``surface.hex``
gives them), reads the surface buffer back (128 items, then 0 at address 128) against the last frame's words,
and compares ``ERROR`` with the model. Where a run asks for the image, the 3,072 image words are read back from
``RB_ADDR`` = 0 and compared with ``image.hex``. ``RB_ADDR`` must then read 6,144, two reads past the image must
return 0 and leave it at 6,148, and two reads from an odd address (each read as the even one below it) must leave
it 4 higher. A watchdog stops every run that overruns its cycle budget.

Imaging time
~~~~~~~~~~~~

The sample bus model takes ``B`` as the cycle of a transmit's last beat and ``R`` as the first later cycle in which
``smp_ready`` is high, and counts ``R - 1 - B`` as in :doc:`interface` ("Sample bus"). Only transmits that are
followed by another transmit of the same frame are counted. A frame's last transmit is followed by the next
frame's first, whose ``smp_ready`` also waits for the envelope pass, so its imaging cannot be seen at the ports.
Every frame's first transmit, which overlaps the envelope pass of the frame before, is counted. The workload run
prints the largest count as ``FIGURE imaging_cycles N``, which is the figure ``bench_imaging_cycles``. Its
activity is the power workload.

Runs
~~~~

Each run is one entry of the bench's plusargs in ``design.json``. The cycles are those of ``clk`` to the end of
the run. The seconds are wall-clock times of the bench as ``signoff run signoff/ase_top.toml --only bench,coverage``
builds it (Verilator 5.046), one run at a time: 30.9 s for all ten, measured with a load average of about 1.5 from
other jobs. That sign-off run reported 18.5 s of RTL simulation for the ten runs.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it does
     - Cycles
     - Seconds
   * - ``+test=workload +case=workload``
     - Three frames of four transmits sent as soon as ``smp_ready`` allows, every word compared, imaging time
       measured over 9 transmits.
     - 352,129
     - 5.9
   * - ``+test=frames +case=single +readback=1``
     - Four single-transmit frames back to back, then the image read back.
     - 266,571
     - 4.0
   * - ``+test=backpressure +case=backpressure``
     - ``srf_ready`` low after 1 to 6 words of each frame until ``STATUS`` shows the next frame imaged and
       waiting, then 1,000 cycles more (``smp_ready`` must stay low, no envelope pass may run). The last frame is
       stalled for 3,000 cycles. After the stall ``srf_ready`` is random in frame 0 and toggles every cycle in
       frame 1. In frame 2 it is high for one cycle after each stall of 1 to 40 cycles, and stays low for 200
       cycles more while the last word is offered.
     - 119,323
     - 1.9
   * - ``+test=settings +case=settings``
     - The writes of ``regs.hex`` during capture, and besides them: reads of ``ID``, ``STATUS`` and the settings
       during every capture; every imaging setting written with other values and restored during every imaging;
       ``THRESHOLD``, ``ENV_SHIFT``, ``MED_TOL``, ``LAMBDA`` and three coefficients likewise during every envelope
       pass; a refused image read during every imaging (0, ``ERROR.READBACK``, ``RB_ADDR`` advanced by 2),
       followed by a read past the image, which must return 0 without a refusal and advance ``RB_ADDR`` by 2.
       Before the first frame, writes to addresses without a register and to the read-only registers.
     - 198,536
     - 2.9
   * - ``+test=resets +case=single``
     - ``rst_n`` alone during capture (the remaining beats still sent), during imaging (with a write held over
       the reset) and during streaming (asserted with ``clk`` stopped), each followed by a register access in the
       first ``reg_clk`` cycle after the reset; ``reg_rst_n`` alone while ``reg_ack`` is high during imaging,
       followed by an access in the first ``reg_clk`` cycle; then a frame that must stream complete.
     - 111,627
     - 1.7
   * - ``+test=minreset +seed=1``
     - Six minimum-length resets (3 cycles of their own clock) after random traffic on all ports: ``rst_n``
       alone, ``reg_rst_n`` alone and both. Then each reset asserted in every ``clk`` cycle of a register
       access, from ``reg_req`` to one cycle past the fall of ``reg_ack``: ``rst_n`` on writes and reads,
       ``reg_rst_n`` and both on writes. After each reset a register is written and read back and ``smp_ready``
       must rise within 40 cycles of ``CTRL.RUN``.
     - 44,363
     - 0.6
   * - ``+test=frames +case=impulse +readback=1``
     - One transmit, image compared.
     - 173,453
     - 2.3
   * - ``+test=frames +case=edges +readback=1``
     - One frame of two transmits, image compared.
     - 200,111
     - 3.0
   * - ``+test=frames +case=none_found,one_point,two_points,alternating,coefficients,silence``
     - The six cases in turn, with a core reset between them.
     - 439,640
     - 6.9
   * - ``+test=errors +case=single``
     - 16 beats while ``smp_ready`` is low; a transmit with ``smp_first`` again on beat 600, followed by 600
       more beats (``FIRST`` and ``DROPPED``, and the frame must equal the case's frame 0); a whole transmit
       offered during imaging; a transmit with an extra beat in the cycle after every 97th beat and gaps of 2 to
       4 cycles (``SPACING`` alone, and the frame must equal frame 1); then a plain transmit.
     - 113,372
     - 1.9

The register accesses set the length of the runs with an image, because each read of ``RB_DATA`` takes about 33
``clk`` cycles from ``reg_req`` to the fall of ``reg_ack``.

Core reset at the acknowledge edge
----------------------------------

``tests/top_unit/reg_port_race_tb.sv`` checks the register port against a core reset that falls inside the setup
and hold window of the ``reg_clk`` edge at which the port, waiting for the access, sees the synchronized
acknowledge. A register that samples ``core_alive`` or a flip-flop that ``rst_n`` clears may take the old or the
new value at that edge, independently of the others. Yosys (``tests/top_unit/core_alive_readers.ys``) lists the
``reg_clk`` flip-flops whose data or enable reaches either through logic alone. Two copies of the port and the
register file run side by side, one with ``rst_n`` falling 10 ps before the edge and one 10 ps after, and after
the edge each listed register of the first copy takes the value of the second in every combination. A write of
0xABC to ``PITCH`` and a read of ``PITCH`` are run with the reset at that edge and at the two edges either side,
3 and 40 ``clk`` cycles long, at six ``clk`` phases. Each access must end its handshake, ``reg_ack`` must not rise
while the core is in reset, and an access acknowledged by the reset's edge must not be performed after the reset,
while a later one must be performed exactly once after it. The port before the reset mend
(``tests/cases/reg_port_premend.sv``), on which four registers read ``core_alive``, fails 600 of its 3,840 runs;
the present port, on which ``reg_ack`` and the first stage of ``u_core_sync`` read it and the first stage of
``u_ack_sync`` samples the cleared acknowledge, passes all 960. The test assumes that each register settles to 0
or 1 and does not model a metastable value reaching later flip-flops, and each run holds one access and one reset.

Core reset just before an access
--------------------------------

``tests/top_unit/reg_port_short_reset_tb.sv`` asserts ``rst_n`` for 3 to 6 ``clk`` cycles at 24 phases of a
``reg_clk`` cycle and starts an ``RB_DATA`` read whose ``reg_req`` rises after the first, second or third
``reg_clk`` edge after the assertion, 288 runs in all. Such a reset can end before the port has seen it. A model of
the core advances the readback address on every access that it takes, with one to three ``clk`` cycles of
latency, and each run must end its handshake with the address advanced exactly once. The port of release 1.5
(``tests/cases/reg_port_release15.sv``), whose core took a request as soon as it had seen the request low after
its reset, performs 58 of the reads twice, all with ``reg_req`` after the first edge. The present port, whose core
also waits until it has seen the port's ``core_up`` low and then high, passes all 288.

Four-state run
--------------

``tests/xprop/run.sh`` simulates ``ase_top`` in Icarus with the kit's SRAM models (``-DFUNCTIONAL``) and
``tb/cells/sg13g2_slgcp_1.v``. Icarus cannot read all of the RTL, so Yosys (``read_slang``, ``proc``) first
writes it as plain Verilog with the macros and the clock gate left as instances. Its multiplexers turn an unknown
select into an unknown output, which is stricter than the RTL's ``if`` and ``case`` statements. The testbench
``tests/xprop/xprop_tb.sv`` holds both resets low for 160 ns, releases them, reads ``ID`` and ``STATUS``, sets
``CTRL.RUN``, sends 64 beats of a transmit with ``srf_ready`` toggling, reads ``STATUS`` and ``ERROR`` and then
applies each reset alone. From the end of the first 160 ns it checks ``smp_ready``, ``srf_valid``, ``srf_last``,
``reg_ack`` and ``scan_out`` on every falling edge of either clock, and the read data of each read. The script
exits with 1 when any of them is unknown, and with ``+bad_input`` (``reg_req`` left unknown after reset) it must
fail.

Mutants
-------

At the top level, sign-off's mutant check of release 1.6 (build ``rel_24``) caught 30 of 30 drawn mutants and 20
of 20 in control logic; two of each draw were proved equivalent and one of the first was set aside. The draw
follows the RTL: on release 1.5's RTL (``signoff run signoff/ase_top.toml --only mutants`` with the ``silence``
case in the bench) it caught 29 of 30, and its survivor is the first row below. At the partition level
(``make function-part``, and sign-off of ``rel_24``) the bench catches 28 of 30 and 19 of 20, one of them proved
equivalent. The four survivors change nothing that the interface specifies, so no test of specified behaviour can
catch them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no specified behaviour changes
   * - ``ase_serial_root.sv`` (normals): ``steps[0]`` inverted on the hold path
     - The step count toggles its lowest bit while the root is neither starting nor running. Every start loads
       0 into it, and it is read only while the root runs, which follows a start without a gap, so the root and
       ``done`` are unchanged. The proof was still undecided when its time ran out, and every bench run passed
       with the change made by hand in a copy of the RTL.
   * - ``ase_part_issue.sv``: ``swap`` never reset
     - A swap held through a core reset only copies the shadow chain into the chain. The chain and shadow are
       undefined after a core reset, and the top always loads 64 shadow values and swaps before its first pixel.
       A bench run with the reset placed on a swap strobe passed with the mutant in.
   * - ``ase_part_slice.sv``: ``read_lane[0]`` of bank 3 inverted
     - Lanes 0 and 1, and 2 and 3, are read in the other order within the pixel's slot. The partial sum adds all
       four, so the result is the same.
   * - ``ase_part_slice.sv``: ``|phase`` stuck at 1 in ``read_request``
     - Extra bank reads in idle phases. A capture write takes the address first, and the extra read data is never
       summed, because the slice's sum is cleared before the pixel's first lane is added.

A mutant of the stream's fetch credit at the top once lowered the stream's rate without losing, repeating or
reordering a word. The interface states no stream rate, so that case is not checked.

Before the ``silence`` case was added, the same draw left one more top mutant. In the last carry-save level of the
centre tap's product (``ase_carry_save_sum.sv``, under ``g_group_i[0]``), bit 8 of the carry row lost its terms
``a & b`` and ``a & c``. These terms can be 1 only when one of the centre coefficient's four lowest Booth digits is
not zero. The full-scale pair has a centre coefficient of 2,048, whose rows are 0 below bit 10. The scaled pair of
the ``coefficients`` case does set them in frames 1 and 2, but the error moves no first peak there. Frame 1 of
``silence`` has a centre coefficient of -64 on zero pixels, which sets them in every pixel. With the mutation the
in-phase sum is -256 throughout, and every column is found at row 95 instead of none. The draw above and a bench
run on a copy of the RTL with the mutation made by hand both fail from the first word of that frame.

Scan shift at the top
---------------------

``scripts/scan_shift_top.py`` checks the five scan chains of ``ase_top`` on its gate-level netlist, read together
with the partition's netlist, which serves all four instances. It traces each chain from ``scan_in[k]`` to
``scan_out[k]`` through the scan inputs (``SCD``) of the scan registers and any buffers, delay cells and inverters
between them, across the partition ports. The script fails when:

* a chain splits, loops, stops, or ends at another scan output;
* chain k (0 to 3) does not run through a top segment and then through chain k of ``u_part0``, ``u_part1``,
  ``u_part2`` and ``u_part3`` in that order, entering and leaving each at its ``scan_in[k]`` and ``scan_out[k]``, or
  chain 4 leaves the top;
* a register of chains 0 to 3 is not clocked from ``clk``, or a register of chain 4 from ``reg_clk``, through
  buffers, inverters and clock gates;
* a scan register is on no chain.

The clocks are checked on the netlist because the simulation runs them in phase, where a register on the wrong
clock would still shift.

All five chains are then shifted at once in Icarus Verilog, with ``scan_en``, ``test_mode``, ``rst_n`` and
``reg_rst_n`` high, every other input low, and ``clk`` and ``reg_clk`` at 40 ns. Each chain takes 256 bits of
``0011`` repeated and then random bits (seed 1), for as many cycles as the longest chain plus 512. Every scan output
must repeat its input exactly one chain length later (inverted where the chain holds an odd number of inverters),
from the first cycle in which it can, so both 256-bit patterns pass every chain from end to end. An unknown
output counts as a miss.

The cells are simulated from models that Yosys writes from the kit's typical Liberty, with the clock gate model of
``scripts/scan_shift_part.py``. Yosys gives every flip-flop a second state register for its inverted output, which
no netlist pin uses, so the script removes it (``opt_clean``) and the simulation runs about twice as fast. The
SRAMs hold no scan register and are empty stand-ins whose read data float. Only the cells that can change a shift
are simulated: the scan registers and clock gates, and the fan-in of their scan input, scan enable, clock and reset
pins and of the scan outputs. Data inputs and the clock gates' functional enables (``GATE``) are left undriven,
so a register whose scan enable is not high takes an unknown value, and the chain fails. ``--whole-netlist``
simulates every cell instead.

The check is run as::

   python3 scripts/scan_shift_top.py --netlist build/ase_top/final/6_final.v \
       --part-netlist build/ase_part/9_final.v --out build/ase_top/scan_shift

Every run below used the final partition netlist. Times are wall-clock, one run at a time on a machine that other
builds loaded.

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Chains 0 to 3
     - Chain 4
     - Outcome
     - Time
   * - Placed (``3_place.v``)
     - 3,480, 3,480, 3,480 and 3,481 registers (1,768 or 1,769 in the top, 428 in each partition)
     - 80 registers
     - 3,993 cycles, 5,964 output bits compared, none differs
     - 113 s
   * - Placed, ``--whole-netlist``
     - as above
     - as above
     - as above
     - 305 s
   * - After clock tree synthesis (``4_cts.v``)
     - as above
     - as above
     - as above
     - 141 s

The routed netlist (``final/6_final.v``) has not been checked yet.

``tests/scan_shift/run.sh`` shows that the script fails on bad input. ``tests/scan_shift/break_netlist.py`` writes
four broken copies of the top netlist under ``build/scan_shift_top/broken/``, and the test requires status 1 with
the expected reason from each, and from a missing netlist of either level. On the placed netlist:

.. list-table::
   :header-rows: 1

   * - Broken input
     - Outcome
   * - Two neighbouring registers of chain 2 exchange their scan inputs
     - 1 of 14,001 scan registers is on no chain (the first feeds itself)
   * - ``u_part1.scan_in[1]`` and ``[2]`` exchanged
     - Chain 1 ends at ``scan_out[2]`` after 3,480 registers
   * - A register of chain 4 clocked by the ``clk`` tree
     - Chain 4 register clocked from ``clk``, not ``reg_clk``
   * - The scan enable of a register of chain 3 tied low
     - 512 of 5,964 output bits differ (all of chain 3)
   * - Top or partition netlist missing
     - The missing file is named

An inverter added on chain 0 by hand was traced as inverting, and the chain passed with its output inverted. That
case is not part of the test.
