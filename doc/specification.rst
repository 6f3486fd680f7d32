.. ==================================================================
.. specification.rst
.. Architecture, floorplan and clocking of ipred
.. ==================================================================

==============================
Roseroot-IPRED specification
==============================

1 Design
========

The ``ipred`` block is the intra prediction and reconstruction engine of one
decoder core. For each transform block it gathers the reconstructed
neighbours into a reference array, filters them, predicts 16 samples a cycle,
adds the residual and clips the sum. It serves H.264, HEVC, VP9, AV1 and AVS2
in 4:2:0 at 8 or 10 bits, up to 4096 samples wide at 120 frames/s, with the
sizes and modes listed in the Roseroot-IPRED interface specification,
section 3. The ports, descriptors, beats and registers are specified there
too and are not repeated here.

The block is one flat hardened level in ASAP7, with the top module ``ipred``
and a core clock of 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It
contains 16 SRAM macros and standard cells whose planned size, first
estimated at 49,000 cells, is corrected by the first synthesis
(section 5.1).

1.1 Formats
-----------

Every format is mapped onto the same datapath: a reference array, a filter,
a two-tap 1/32-sample interpolator in each lane and a shared sum tree. The
bit depth of the picture sets every fill value, threshold and clip inside
prediction, so an 8-bit picture is filled with 128 and clipped to 255 before
and after the residual is added. The table below shows how the tools of each
format use the datapath.

.. table:: Prediction tools by format

   ======  ================================  ==========================================  ===================================
   Format  Reference filter                  Angular prediction                          Other modes
   ======  ================================  ==========================================  ===================================
   H.264   [1 2 1] for Intra 8x8             Two-sample and [1 2 1] sums from the        DC (from filtered samples for
                                             filter, in half-sample steps                Intra 8x8), plane
   HEVC    [1 2 1] smoothing, strong         Two taps at 1/32 over the main reference,   Planar, DC, boundary filters
           smoothing                         extended by projection
   VP9     None                              Two-sample and [1 2 1] sums, as for H.264   DC, TrueMotion
   AV1     Edge filter, upsampling           Two taps at 1/32, zone 2 with a source      DC, smooth, smooth V, smooth H
                                             for each sample
   AVS2    Unrounded [1 2 1] sums            Four taps as two taps over the sums,        DC, plane, bilinear
                                             modes 13 to 23 with a source for each
                                             sample
   ======  ================================  ==========================================  ===================================

For H.264 and VP9 the filter lays the span out in half-sample steps, with
the doubled sum of two samples between the unrounded [1 2 1] sums, both at
four times the sample scale. A lane then reads one entry at fraction 0 and
rounds it as the standard does, so these formats need no interpolator of
their own.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed in the table below. They are asynchronous
to each other.

.. table:: Clocks

   =========  ===========  =================  ============  ==================
   Clock      Port         Functional period  Shift period  Uncertainty
   =========  ===========  =================  ============  ==================
   ``clk``    ``clk``      1.0 ns             10 ns         30 ps setup,
                                                            8 ps hold
   ``pclk``   ``pclk``     10 ns              10 ns         300 ps setup
                                                            and hold
   =========  ===========  =================  ============  ==================

The register file is in the ``clk`` domain. The ``pclk`` domain holds only
the APB bridge and the synchronizers that feed it, under 100 flip-flops,
because the 300 ps hold uncertainty costs delay cells on each of its paths.
The bridge holds each transfer and passes it to the core with a four-phase
request and acknowledge pair through two-stage synchronizers. The held
address, write data and read data are qualified by that handshake.

2.2 Resets
----------

Each domain has its own reset, asserted asynchronously at its port and
released through a two-stage synchronizer in its own domain. The two
synchronizers of the APB bridge (acknowledge and ``irq``) are cleared
asynchronously by the synchronized APB reset. Every other flip-flop takes
the synchronized reset synchronously or has no reset. This is because no
scan flip-flop of the kit has an asynchronous reset. The core
synchronizer's second stage is built nine times over one first stage, one
copy for each unit and one for each port side, because no single register
reaches every reset load across the outline within a cycle. The copies
load the same value on the same edge. The only
clock gates are those of the macros, so the synchronous reset reaches every
register. Each reset must stay asserted for at least four cycles of its
clock with the clock running.

A core reset (``rst_n``) alone clears the sequencer, the pipeline, the
queues and the register file, apart from the APB acknowledge and the held
response (section 6.2). The APB bridge keeps running. The handshake
outputs ``desc_ready``, ``resid_ready`` and ``recon_valid`` are gated after
their registers by the asynchronously asserted reset, so no transfer can
complete between the assertion and the next clock edge. SRAM contents are
kept, and the next picture start rebuilds what they hold.

An APB reset (``presetn``) alone clears the bridge and the ``irq``
synchronizer, and ``pready`` is gated low in the same way. The core keeps
running. A transfer that the bridge had already handed to the core
completes there, and its response is dropped.

The core signals that it is out of reset with a level that passes a
two-stage synchronizer into the ``pclk`` domain. While that level is low,
the bridge completes every transfer with ``pslverr`` and read data zero,
and no register changes. A request that the core has not carried out when
``rst_n`` asserts is completed in the same way. The core serves requests
again only after the bridge has seen its reset. A request still raised
when the core's reset ends is answered with an error if the core had not
acknowledged it, and is not taken again if it had, so a short core reset
never repeats a write. The resulting windows, in ``pclk`` edges after
``rst_n`` rises, are stated in the Roseroot-IPRED interface specification,
section 6.3.

The level is a handshake, not a copy of the reset. It is cleared by the
core reset and set again only after the bridge's own synchronized copy of
it has come back low into the core. A legal core reset of four ``clk``
cycles, with its 2 ns release, can fall entirely between two ``pclk``
edges. A synchronized copy of the reset alone would then never reach the
bridge, and a request pending across it would wait for an acknowledge
that never comes, so ``pready`` would stay low until ``presetn``. With the
handshake the bridge sees every core reset, however short, and ends such
a request with ``pslverr``.

2.3 Modes
---------

Timing is signed off in two modes, given in the table below.

.. table:: Sign-off modes

   =========  ==================================  ==========  ===========
   Mode       Case analysis                       ``clk``     ``pclk``
   =========  ==================================  ==========  ===========
   ``func``   ``scan_mode`` and ``scan_en`` low   1.0 ns      10 ns
   ``shift``  ``scan_mode`` and ``scan_en`` high  10 ns       10 ns
   =========  ==================================  ==========  ===========

With ``scan_mode`` high the reset synchronizers are bypassed, so both
resets are controlled from their ports, and the macro clock gates are
opened by ``scan_en``.

2.4 Scan
--------

Scan uses 16 chains, stitched after placement in placement order. Fifteen
chains are balanced over the ``clk`` flip-flops and one holds the ``pclk``
flip-flops, so no chain mixes clocks. The first placement stitched 15
``clk`` chains of 1,292 or 1,293 flip-flops and a ``pclk`` chain of 84, so
a load takes about 13 us at 100 MHz. The two reset synchronizers and the
bridge's acknowledge and ``irq`` synchronizers have asynchronous clears,
which no scan cell of the kit offers, so they stay off the chains. The
three crossing synchronizers without a reset (the bridge's alive
synchronizer and the register file's request and bridge-alive
synchronizers) are swapped to scan flip-flops and stitched. The scan ports stand in the RTL with ``scan_out`` driven low
until the flow stitches the chains.

3 Units and pipeline
====================

3.1 Units
---------

Each unit is one module in its own file. SRAMs, clock gates and
synchronizers sit behind wrappers. The units are listed in the table below.

.. table:: Modules

   ====================  ==========================================================================
   Module                Function
   ====================  ==========================================================================
   ``ipred``             Top level, reset synchronizers, handshake gating, scan ports
   ``ipred_apb``         APB4 bridge and handshake (``pclk``)
   ``ipred_regs``        Control, status, interrupt and counter registers (``clk``)
   ``ipred_seq``         Descriptor intake, legality checks, block scheduling, pending-write
                         scoreboard
   ``ipred_refasm``      Gathers neighbours into the 258-sample reference array, substitutes
                         unavailable samples, takes the forward path of the block ahead, passes
                         blocks that read no neighbour
   ``ipred_linebuf``     Above line over eight single-port banks, top corner store
   ``ipred_edge``        Superblock edge stores, corner store, capture of each output beat
   ``ipred_reffilt``     [1 2 1] smoothing, HEVC strong smoothing, AV1 edge filter and upsampling,
                         unrounded [1 2 1] sums, all on the span
   ``ipred_angle``       Mode tables of every format, positions, fractions and weights of each lane
   ``ipred_window``      Coarse span select and the tap select of each lane
   ``ipred_lane``        One lane with two-tap interpolation and planar, smooth, plane and
                         TrueMotion weighting
   ``ipred_dcsum``       Shared sum tree for DC and plane parameters
   ``ipred_predict``     Filter, window, angle generator, lanes and sum tree as one free-running
                         pipeline with an output queue, swap of main and side references,
                         projection of the side reference
   ``ipred_recon``       Residual queue, residual store of queued beats and transpose tiles in
                         four macros, residual add, clip, output stage
   ``ipred_sram_sp``     Wrapper of ``fakeram_256x64`` with its clock gate
   ``ipred_sram_2p``     Wrapper of ``fakeregfile_64x64`` with its read and write clock gates
   ``ipred_clock_gate``  Wrapper of the kit's integrated clock gate
   ``ipred_sync``        Two-stage synchronizer with asynchronous clear
   ====================  ==========================================================================

3.2 Dependency loop
-------------------

The binding path of the design runs from the last reconstructed beat of a
block A to the first reconstructed beat of a block B that reads A's samples.
B reads a neighbour only where its descriptor makes it available: the left
column with ``left_avail``, the above row with ``above_avail``, the corner
with ``corner_avail``, and the units that ``bl_units`` and ``ar_units``
give. Under constrained intra prediction the intra flags of those units are
read with them. A block at the top of a superblock below the picture top
also reads its last above unit, which it leaves in the top corner store
(section 4.3). Every other reference is substituted or filled without a
read, and a pass-through block reads nothing else.
Every reference of B that does not come from A is fetched while A is still
in flight, so only A's edge samples enter the loop. They are written from
A's output beat straight into B's slots of the reference assembly, which
serve as the forward registers. The stages of the loop are given in the
table below, counted in ``clk`` edges after A's last beat is registered in
the output stage.

.. table:: Dependency loop

   =====  ==================================================================
   Edge   Stage
   =====  ==================================================================
   1      A's right column and bottom row written into B's slots
   2      Substitution, B's reference array register loaded
   3      B taken, its array copied into the window register
   4      Coarse window, a 44-sample raw span selected from the copy
   5      Reference filter on the span, giving the 40-sample span
   6      Fine window, two taps for each lane and the lane's row difference
   7      Lane products, reduced to a sum and a carry word
   8      Carry resolved, rounding shift and clip into the prediction register
   9      Residual add and clip into the output register
   10     Margin
   =====  ==================================================================

The loop must close in at most 10 cycles without contention, that is with
B directly behind A, ``recon_ready`` high and B's residual beats already
taken, for column order into the transpose tile. With other blocks
between A and B the count is free, because B then reads A's samples from
the stores (section 4.3). A column-ordered tile can give its first
row only once its last column has arrived, so its residuals must run ahead
of the output. Every span of a block, the first included, is selected from
the window's copy of the array, so the wide coarse shift starts at a
register and its select comes from registers of the angle generator, eight
copies of the coarse shift and four of the row shift, each driving one
part of its shifter. This costs the loop one cycle. The filter works on
the span only, with two raw samples on each side for its taps. The DC sum tree reads the copy in the
cycle of the coarse window and works in three stages: sums of the edges in
parts of eight samples, the corner samples for every block size and the
plane differences of every half length, of which the block's own are
picked, then the choice by block size, the DC total and the plane
gradients in carry-save form, then the rounding shift and division of the
DC value and the plane slopes, whose carries are resolved by a parallel
prefix. The block size only selects among adder results, so no adder
waits for it. The corner values (top-
right, bottom-left and corner) leave after the second stage for the lanes'
differences at edge 6, and the DC value and the slopes after the third for
the products at edge 7, from four copies of their registers, one for each
group of four lanes. For H.264 Intra 8x8, whose DC uses filtered
samples, the filtered edge is taken as the plain edge sum plus a
correction from the end samples and the rounded-off low bits.

The loop sets the rate of a chain of dependent 4x4 blocks. Such a block is
one beat of 16 samples, so a 10-cycle loop gives 16 / 10 = 1.6 samples a
cycle, or 1.6 Gsamples/s at 1.0 GHz. One core must reconstruct a
4096 x 2160 picture in 4:2:0 at 120 frames/s, which is
4096 x 2160 x 1.5 x 120 = 1.59 Gsamples/s, so a picture made only of
dependent 4x4 blocks still keeps up. The testbench reports the worst loop
as ``loop_cycles`` (limit 10) and the chain rate as
``chain_samples_per_cycle`` (limit 1.6).

3.3 Lanes and passes
--------------------

Every beat is predicted in output raster order, so no block waits for a
transposition. Each lane predicts one sample a cycle from its own position
and fraction, which the angle generator gives for all 16 lanes each cycle.

Vertical-class modes use the above row as the main reference, with one
index for each output row. Horizontal-class modes use the swapped
references, so the left column is the main reference and each lane, being
one column of the output, has its own index. HEVC modes that read both
references extend the main reference by projecting the side reference onto
it.

The reference array is laid out as the left column reversed, the corner
and the above row, so element 127 - j holds the left sample of row j,
element 128 the corner and element 129 + i the above sample of column i.
AV1 zone-2 modes, the AVS2 modes 13 to 23 and the H.264 and VP9 modes that
read both references choose the above row or the left column for each
sample, and in this layout each lane picks its own side, position and
fraction within one span.

The span needed by a zone-2 beat follows from the standard's
derivatives. For every AV1 angle pair, dx x dy is at most 4096 (the largest
product is 64 x 64). A sample (row i, column j) comes from the left column
only when (j + 1) x 64 < (i + 1) x dx, and then (j + 1) x dy is below
(i + 1) x 64, so its left taps lie between the corner and left row i. Its
above taps lie between the corner and above column j. A beat of row i in
the first tile column therefore spans at most i + 18 elements, which fits
the 40-sample span for every row up to 22. The exact spans of section 3.4
show that every beat of a block up to 32 rows fits. AVS2 has the same
property (the product of its two slopes is at most 1), and its worst beat,
in a 32x32 block, spans 37 sums.

Each lane forms its sample from at most two products and some shifted
terms. Where two weights of a mode sum to a power of two, their terms
w_a a + w_b b are taken as 2^k b + w_a (a - b), so every mode needs two
multipliers, of a signed 15-bit operand by a signed 9-bit weight. The
difference of the second product is formed in the tap select stage. The
first product takes both of its operands and multiplies each by the weight,
because a subtraction after the tap select would not fit that stage. The
products are reduced to carry-save form in the products stage, and the
carry is resolved with the rounding shift and the clip in the last stage.
The terms of each mode are given in the table below, with the lane's taps
tap0 and tap1, its left sample row, the bottom-left, top-right and corner
values BL, TR and C, and the weights w0 to w3 of the angle generator. W is
the pair sum, the block width for planar and its square over four for AVS2
bilinear, whose weights are scaled by that much.

.. table:: Weighted sum of a lane

   ======================  =========================  ==================  ==================
   Mode                    Shifted terms              First product       Second product
   ======================  =========================  ==================  ==================
   Angular                 32 tap1                    w0 (tap0 - tap1)
   DC                                                                     w3 DC
   HEVC DC with edges      32 row where w2 is not 0   w0 tap0             w3 DC
   HEVC vertical edge      64 tap0                                        w2 (row - C)
   HEVC horizontal edge    64 row                     w0 (tap0 - C)
   TrueMotion              32 tap0                                        w2 (row - C)
   Horizontal              32 row
   Planar, bilinear        W (BL + TR)                w0 (tap0 - BL)      w2 (row - TR)
   Smooth                  256 (BL + TR)              w0 (tap0 - BL)      w2 (row - TR)
   Smooth vertical         256 BL                     w0 (tap0 - BL)
   Smooth horizontal       256 TR                                         w2 (row - TR)
   Plane                                              w2 b                w3 c
   ======================  =========================  ==================  ==================

The largest weight a lane multiplies is 255 (AV1 smooth) and the plane
slopes b and c reach the lanes signed. In simulation the prediction
datapath stops with an error when a lane that writes its sample uses a
weight outside 9 signed bits.

The span of a beat starts at its lowest tap, but never more than 89 past
the corner, so that it ends no later than element 128, the last sample of
the longest reference (AboveRow[127] of an AV1 64x64 block). The limit
holds back AV1 zone-1 beats far along the above row, in 64x64 blocks at
pAngle 36 to 54, 32x64 blocks at pAngle 36 and 39 and 64x32 blocks at
pAngle 36. In such a beat the lowest lane can still interpolate near the
end of the above row while the other lanes clamp to its last sample
(maxBaseX), and in 64x64 blocks at pAngle 36 and 39 the lowest tap reaches
128. Every tap of a held-back beat lies between its lowest tap and element
128, so a span that starts at the limit still holds them all. Doubled
arrays are not limited, because their raw span starts at half the position
and their last entry lies at most 65 samples past the corner. The taps of
AV1 zone-3 blocks stay inside the left column, so no lane clamps there,
and the farthest lies at most 104 before the corner. HEVC, VP9, AVS2 and
H.264 references end within 65 of the corner.

The tap select of a lane cannot be narrowed below the whole span. The
lane of a given output sample changes with the tile width (4, 8 or 16),
and in horizontal and zone-2 beats the lowest tap can belong to any row or
column. In a beat whose span starts at the limit, lane 0 reads as far as
position 39.

The coarse shift places the 44-sample raw span, which starts two samples
before the span, in the padded array of 274 samples, whose element 136 is
the corner. A span that starts 89 past the corner takes the largest shift,
89 - 2 + 136 = 223. The shifter therefore has eight steps, from 128 down
to 1, and the simulation stops with an error on a shift of 256 or more.

3.4 Split beats
---------------

A beat whose taps do not fit one span is issued as two beats over two
spans, and each lane writes its sample into the prediction register in the
beat whose span holds its taps. The angle generator finds the span of a
beat from its corner lanes and counts the second tap of a lane only when
its weight is not zero. The coarse window may start at any element of the
array up to the limit of section 3.3.

Splitting then happens only for the blocks listed in the table below, in
the first tile column (columns 0 to 15), with the rate of each block in
samples a cycle. The rows were found by evaluating each standard's formula
for every beat and lane of every block and mode under the rule above. For
AV1 they agree with a separate evaluation of the zone-2 formula for every
sample of every zone-2 block. The widest beat spans 66 elements, so two
spans always suffice.

.. table:: Split beats

   ======================  ============  ========  ===========  ============
   Mode                    Sizes         Rows      Split beats  Rate
   ======================  ============  ========  ===========  ============
   VP9 D117                16x16         11-15     5            12.2
   VP9 D117                32x32         11-31     21           12.0
   AV1 pAngle 93           16, 32, 64    40-63     24           11.6 to 14.6
                           x 64
   AV1 pAngle 96           16, 32, 64    34-63     30           10.9 to 14.3
                           x 64
   AV1 pAngle 99           16, 32, 64    33-63     31           10.8 to 14.3
                           x 64
   AV1 pAngle 104          16, 32, 64    35-63     29           11.0 to 14.4
                           x 64
   AV1 pAngle 107          16, 32, 64    37-63     27           11.3 to 14.5
                           x 64
   AV1 pAngle 110          16, 32, 64    39-63     25           11.5 to 14.6
                           x 64
   ======================  ============  ========  ===========  ============

A block of B beats with S split beats takes B + S cycles, so the worst
block, AV1 16x64 at pAngle 99, runs at 1024 / 95 = 10.8 samples a cycle.
The AV1 rates run from the 16x64 block to the 64x64 block. No other block,
mode or format splits.

3.5 AVS2 interpolation
----------------------

AVS2 angular prediction uses four taps with weights (32 - f, 64 - f,
32 + f, f) / 128. With the unrounded [1 2 1] sums
S[k] = s[k - 1] + 2 s[k] + s[k + 1] of the reference samples s, two taps
at fraction f give exactly the four taps:

::

   (32 - f) S[k] + f S[k + 1]
     = (32 - f) s[k - 1] + (64 - f) s[k] + (32 + f) s[k + 1] + f s[k + 2]

Both forms add 64 and shift by 7, so the results are identical. The filter
therefore passes 12-bit sums for AVS2, and the lane taps are 12 bits wide.
For a left-sourced sample the same sums are read in descending order.

3.6 Lane count
--------------

The lane count is 16, held in the package parameter ``LANES``. Both sample
ports move 16 samples a beat, so the lanes give 16 samples a cycle on
blocks that read no neighbour (section 3.2), within the limits of the
ports given at the end of this section, ten times the rate of a dependent
4x4 chain. Lanes past
16 would add area and no throughput, although the requirement accepts 16 to
24. Each lane holds two multipliers of a signed 15-bit operand by a signed
9-bit weight (section 3.3).

A block that reads no neighbour (section 3.2), a pass-through block among
them, passes the reference assembly in the cycle after it is taken. Its
array is the fill of its format in every slot, which is loaded once and
kept for the following blocks of that kind, and a pass-through block uses
no array. The assembly offers its blocks to prediction through a queue of
two, so one-beat blocks of this kind are predicted one a cycle. The
scoreboard (section 4.3) holds 16 blocks and reconstruction queues the
commands of 8 blocks, which covers the blocks between intake and output at
that rate.

The sequencer's block queue holds 16 decoded blocks. The residual intake
reads the residual shape of each block from that queue as soon as the
block is decoded, ahead of the block's command, and keeps up to 16
shapes. The residual beats are laid out one a cycle, in port order, in a
ring of 64 places in the transpose macros (section 4.2), so the layout can
run up to 64 beats ahead of the output.

A block at the top of a superblock below the picture top passes in the
same way while its last above unit can be read for the top corner store
behind it. That is the case when no block of its plane that ends at the
bottom of a superblock of the row above, in a superblock column equal to
its own modulo 4, is still in flight. The line-buffer read of the unit then
leaves within a few cycles, before any later block writes the line.
Otherwise the block is assembled.

A block that reads the stores is assembled in about five cycles from the
cycle it is taken: plan, reads, settle under constrained intra prediction,
and substitution. Its reads wait until every block ahead that uses the
array has been taken by prediction, so the assembly is hidden behind a
block ahead of five beats or more. The idle cycles that such a block can
take behind a shorter block are free.

Two limits of the ports apply. The descriptor port takes one word a
cycle, so a superblock start word between one-beat blocks costs one output
cycle. The residual port takes one beat a cycle, and a block's beats are
laid out only once its shape is known, so the layout gains on the output
only from the first block of a picture (from its shape to its first output
beat, 8 cycles in the indep run) and in cycles whose output beat takes no
residual beat. A tiled column-ordered block (section 4.2) gives its first
row five cycles after the last beat of its first tile is laid out, so it
follows the block ahead without an idle cycle only when the layout is that
tile's beats and five cycles ahead of the output, up to 21 for a 16x16
tile. A block whose output waits for its first tile leaves at most seven
cycles after the port takes that tile's last beat, while the port takes a
beat every cycle. The layout also loses a cycle where a queued beat
follows the last column pair of a 16-row tile (section 4.2), and a block
with 16-wide tiles can take one idle cycle more than these limits give.

3.7 Reference filter
--------------------

The filter turns the beat's raw span of 44 samples into the 40-sample span
of 12-bit entries at four times the sample scale, and the beat's four left
column samples into its row samples. It takes the block controls and the
base with the array in the shift stage, one cycle before the raw span. In
that cycle it compares every raw position with the corner, the last sample
of each side and the HEVC filtering range, and registers for each position
the source of its sample, the terms of its kernel and the source of its
span entry. Whether a position takes its sample, its sum or its rounded
kernel is needed only behind the adders, so that choice is decoded in the
filter stage from registered position flags and block controls. It
also registers the few array samples it needs, the corner and the end
sample of each side, in copies for groups of positions. The filtered edge
of an H.264 Intra 8x8 directional block lies at fixed array places (left 8,
corner, above 16), so it is filtered from the array in the shift stage and
shifted into the raw positions of the beat. The filter stage thus holds
only the sample selects, the adders and the output selects. The strong
smoothing terms (flatness, each side's ramp start 64 corner + 32 + base
times slope, and the odd multiples of each slope) are also prepared in the
shift stage. So is the first row of
the beat, taken from the window's row shift: its two octal digits select
the multiples of the left slope that form the strong ramp of a row, and the
H.264 end rules of each row are decoded from it.

The filter kinds are set by the angle generator for each block and are
given in the table below.

.. table:: Filter kinds

   ============  =================================  ==========================================
   Kind          Blocks                             Span entry
   ============  =================================  ==========================================
   Raw           Blocks without filtering           Sample
   Smooth        HEVC luma blocks that the          [1 2 1], the outermost sample of each
                 standard filters                   side unfiltered
   Strong        HEVC 32x32 luma with strong        Linear ramp from the corner to each side's
                 smoothing on                       far sample when both sides are flat, else
                                                    as Smooth
   Sum           AVS2 angular                       Unrounded [1 2 1] sum
   H.264         H.264 Intra 8x8, modes 0 to 2      [1 2 1] with the standard's end rules
   AV1           AV1 directional                    Edge filter of each side's strength, with
                                                    the filtered corner
   Double        VP9 and H.264 4x4 directional      Unrounded [1 2 1] sums, doubled pair sums
                                                    between them
   Double H.264  H.264 Intra 8x8 directional        As Double, over the filtered samples
   Upsample      AV1 with an upsampled side         Samples, (-1 9 9 -1) / 16 halves between
                                                    them, clipped
   ============  =================================  ==========================================

Each whole position forms every rounded kernel as one carry-save sum of
six terms and the rounding constant 8, in sixteenths, over the samples a2,
a, x, c and c2 from two below to two above the position. The constant
fills the empty low bits of the first three terms, so the sum takes three
carry-save levels. The sum kinds leave the constant out, and the same
[1 2 1] kernel then gives four times the unrounded sum. The terms are given
in the table below.

.. table:: Rounded kernels

   ===============  ==================================
   Kernel           Terms
   ===============  ==================================
   [1 2 1]          4 a + 4 x + 4 c + 4 x
   [5 6 5]          4 a + 4 x + 4 c + 2 x + a + c
   [2 4 4 4 2]      4 a + 4 x + 4 c + 2 a2 + 2 c2
   ===============  ==================================

In H.264 Intra 8x8 blocks of modes 0 to 2 a neighbour across an
unavailable edge is replaced by the middle sample, so its term 4 a or 4 c
moves into the last two terms as 4 x. The AV1 edge filter repeats the
corner at the first sample of each side, so strength 3 next to the corner
reads the corner in place of the far tap. Every carry-propagate adder of
the filter is a Sklansky prefix adder whose carry levels are kept as nets
through synthesis, because the mapping otherwise builds ripple chains that
the filter stage cannot afford. The angle generator sets the
corner filter only for AV1 blocks of 24 or more samples in width plus
height, and upsampling only for blocks of 16 or fewer, so an upsampled span
never holds a filtered corner and its pair sums are the kernels' own.

The AV1 edge filter of a side ends at the picture edge. With D the number
of the block's columns inside its plane, the above side is filtered over
min(W, D) samples, plus H when the angle is below 90 degrees. With D' the
number of its rows inside the plane, the left side is filtered over
min(H, D') samples, plus W when the angle is above 180 degrees. Positions
past that range keep their samples, and the kernels of the last positions
read the end sample in place of the samples beyond it. Upsampling uses
the same range, although the standard does not limit it by the picture
edge, because every sample past the edge repeats the last one inside and
the result is the same. The sequencer registers the distance of each
superblock to the right and bottom edges at its start, and the inside
width and height of every block travel with its command, so the angle
generator forms the range from registers.

4 Memories
==========

4.1 Macros
----------

The 16 macros are used as given in the table below. A word of the above
line or of an edge store holds the four samples of one unit (40 bits) and
the unit's intra flag. A word of the residual store holds a 2x2 square of
a tile's residuals (48 bits) or a quarter of a queued residual beat.

.. table:: Macro use

   ==============  =====================  =====  =====================================  ================
   Group           Macro                  Count  Contents                               Words used
   ==============  =====================  =====  =====================================  ================
   Above line      ``fakeram_256x64``     8      Bottom row of the superblock row       2,048 of 2,048
                                                 above, luma and chroma
   Edge stores     ``fakeregfile_64x64``  4      Bottom rows and right columns inside   32 of 64 each
                                                 the superblock, up to 128x128
   Residual store  ``fakeregfile_64x64``  4      A ring of 64 places for queued         64 of 64 each
                                                 residual beats and tiles of
                                                 column-ordered residuals, 12 bits
   ==============  =====================  =====  =====================================  ================

Each macro clock is gated by its access enable. The kit's model of
``fakeregfile_64x64`` has the wrong ports and its model of
``fakeram_256x64`` ORs writes, so both wrappers are simulated with models
written for this project.

4.2 Word maps
-------------

The word maps of the three groups are given in the table below. A unit is
four samples of one row (above line and row store) or one column (column
store). Samples are stored first in bits 9 to 0.

.. table:: Word maps

   ==============  =========================================  ==============================
   Group           Macro and address                          Word
   ==============  =========================================  ==============================
   Above line      Unit u (luma 0 to 1023, Cb 1024 to 1535,   Bits 39:0 samples, bit 40
                   Cr 1536 to 2047) in bank u mod 8 at        intra flag
                   address u div 8
   Edge stores     Unit u of the superblock (luma 0 to 31,    Bits 39:0 samples, bit 40
                   Cb 32 to 47, Cr 48 to 63) in the row or    intra flag
                   column macro, even or odd by u mod 2, at
                   address u div 2
   Tile            2x2 square at row pair r and column pair   Sample (2r + a, 2c + b) in bits
                   c of a tile with first place p, in macro   12(2a + b) + 11 to 12(2a + b)
                   (r + c) mod 4, at address (p + o) mod 64,
                   o = 2r + c div 4 for 16-wide tiles, r for
                   8-wide and r div 2 for 4-wide ones
   Queued beat     Beat at place p, address p mod 64 of       Samples 2m, 2m + 1, 8 + 2m and
                   every macro                                9 + 2m of the beat in raster
                                                              order in macro m, 12 bits each
                                                              from bit 0
   ==============  =========================================  ==============================

Eight consecutive units of the above line lie in eight banks, so 32 samples
are read a cycle. The edge stores give 8 samples a cycle in each direction.
In the transpose tile a column pair covers eight squares, two in each
macro, so it is written in two cycles once its second column has arrived.
A row pair is read in two cycles in the same way. The tile thus moves 16
samples a cycle both ways, while the next tile is filled. Tiles 4 rows
tall use macro (2r + c) mod 4 and tiles 4 columns wide use (r + 2c) mod 4,
because one of their beats holds four squares, which must lie in four
different macros. Column-ordered
4x4 blocks need no tile, because one beat holds the whole block.

The residual store is one ring of 64 places, each place one word in
every macro. Residual beats that need no tile, row-ordered beats and
column-ordered 4x4 beats, take one place each, and a tile takes as many
places as it has beats, from 16 for a 16x16 tile to 2 for a 4x8 or 8x4
one; the offsets o of the table above run from 0 to one less than that. A
column-ordered 4x4 beat is put in raster order as it is written, so every
queued beat is read back in the same way. Places are taken in port order.
A tile starts only once the ring has room for all of its places and one of
16 tile records is free, and its record, its first place and shape, is
written with its last beat. The write ports take one beat a cycle for
either use. The one exception is a queued beat that follows the last
column pair of a 16-row tile, which waits a cycle while the lower half of
that pair is written. Reads keep the order of the port, and a finished
tile is read once the read place reaches its first place. The reads of a
tile take its places in order, one a read, so every read frees one place.
The data of a read enters a queue of five beat registers at the third
clock edge after the read is issued, and the residual add takes its beats
from there. The second row of a 16-wide row pair enters that queue one
edge after the first, so a read whose data would enter at that edge waits
one cycle.

4.3 Neighbour hazards
---------------------

Three hazards of the neighbour stores are designed in.

Inside a superblock the above-left sample of a block can be overwritten in
both edge stores before the block is assembled. This happens to the fourth
8x8 block of a quad and to a first-column block below the superblock top.
A corner store in registers therefore keeps the bottom-right sample of every
4x4 unit, indexed by the unit's diagonal (x - y in units, modulo the store
size). The above-left sample of a block at unit (x, y) is that of unit
(x - 1, y - 1), on the same diagonal. Decode order never reaches a unit
before one above and to the left of it, so the entry still holds that sample
when it is read. The store has 64 entries for luma and 32 for each chroma
plane, each a sample and an intra flag, 1,408 flip-flops in all.

A block that reaches the bottom of its superblock row writes the above
line before later blocks of the same row have read their above-left sample
from it. This happens to the next superblock's first block, and also inside
a superblock. In a VP9 or AV1 64x64 superblock split into two 32x64 halves,
the left half writes above-line units 0 to 7 with its bottom row before the
right half, at (32, 0), reads its above-left sample (31, -1) from unit 7.
Every block in the top row of a superblock therefore leaves the last sample
of its above row, which is the above-left sample of the block to its right,
in a top corner store, when it is assembled. Blocks at the top of a
superblock take their above-left sample from this store and never from the
corner store of the first hazard, whose entry for that diagonal was last
written a superblock row lower. The blocks in the top row of a plane are
decoded from left to right, within a superblock and across superblocks in
raster order, so the block that reads an entry is always the next top-row
block of the same plane. The store therefore holds one sample and its
intra flag for each plane.

Both corner stores keep the intra flag of the unit with each sample, as the
edge stores and the above line do. Under constrained intra prediction a
corner written by a block that is not intra is then substituted like any
other unavailable unit. In an HEVC quad of four 8x8 blocks whose first block
is inter-coded, the second and third blocks overwrite the first block's
units in both edge stores, and the fourth block still finds its above-left
sample marked as inter in the corner store, so it takes the substitute from
the left column.

A block B can read edge-store or above-line units that an earlier block has
not yet written. The sequencer keeps a pending-write scoreboard with one
entry for each block issued to the reference assembly whose writes have not
landed, 16 entries in all. An entry holds the block's region and the parts
of its edges that it reads (section 3.2): the left rows from its top, or
from its bottom without ``left_avail``, down to the end of its below-left
units, the above columns from its left, or from its right without
``above_avail``, to the end of its above-right units, and the corner. A
block at the top of a superblock below the picture top also reads its last
above unit. The samples of the block just ahead come through the forward
path, and B waits until no older entry writes what it reads. The corner
never comes through the forward path, so it is checked against the block
just ahead as well.

The reads go by unit pair (eight units at a time from the above line), and
a pair that the forward path covers entirely is not read. Each side of the
array has one write path, shared by the read returns and the forward
writes. The forward data exist only in the cycle of their beat, so a
forward write always takes the path, and a read returning in that cycle is
dropped and its pair is read again. A meeting happens only while the
reads of a block are still running as the block ahead leaves the engine,
for example when the scoreboard has held them back, and each meeting costs
one more read of the pair.

4.4 SRAM timing
---------------

The macros have one typical timing view, so they are derated by 10% at
every corner. The pins of every line-buffer bank and of the row edge stores
are driven from registers beside the macro, so a request reaches the macro
one cycle after it is decided. A read from a far line-buffer bank runs from
the macro output through a one-hot eight-way select, registered for each
output word, into the word register of the line buffer. It is budgeted in
the table below at the slow corner.

.. table:: Line-buffer read path at SS

   ==========================================  =========
   Part                                        Delay
   ==========================================  =========
   Clock to output, 218 ps derated by 10%      240 ps
   Wire and repeaters to the word register     60 ps
   Rotation, one-hot eight-way select          70 ps
   Setup of the word flip-flop                 40 ps
   5% derate on the data cells and wires       7 ps
   Clock skew, at its limit                    80 ps
   Total, against 970 ps (period less          497 ps
   uncertainty)
   ==========================================  =========

The macro inputs need 55 ps of hold at every corner. The pins driven
straight from registers have the shortest paths, so hold at the macro pins
is checked after the clock tree, where the macro clock pins may be given a
planned early offset of up to 50 ps before delay cells are added.

5 Physical design
=================

5.1 Size and outline
--------------------

Utilization is the area of the standard cells, taps included, and of the
macros over the core, with padding, fill and decap excluded. The macro area
follows from the LEF sizes. Eight ``fakeram_256x64`` of 16.72 x 42.00 um and
eight ``fakeregfile_64x64`` of 8.36 x 28.00 um take
5,618 + 1,873 = 7,490 um2.

The first synthesis of the whole block (run 1 of the run records) gave
371,378 cells and 41,895 um2 of standard cells, with 19,467 flip-flops.
That is 7.6 times the 49,000 cells that the requirement plans, so the
planned size is corrected to the measured count until the prediction
datapath is rebuilt. The count also exceeds the size bar of the sign-off
limits, 1.5 times 98,000 cells, which stands as a pending item. The table below sets the synthesized area of each
unit, from a hierarchical synthesis of the same tree, against a count of
its registers and functions. The count takes ``SDFHx1`` for a flip-flop,
``AO22x1`` for a two-input select, ``FAx1`` for an adder bit and 25 um2 for
a multiplier of 12 by 10 bits, and shows where the rebuild can save.

.. table:: Cell area by unit

   ======================  ===============  ==========  ==========
   Unit                    Synthesized um2  Flip-flops  Count um2
   ======================  ===============  ==========  ==========
   Span filter             9,821            585         900
   Window select           9,092            3,484       2,190
   16 lanes                8,656            2,192       2,350
   Angle generator         6,773            2,069       1,160
   Reference assembly      3,643            3,716       2,560
   DC and plane sums       3,083            267         400
   Reconstruction          2,697            3,274       960
   Edge and corner stores  2,016            2,459       1,300
   Line buffer             1,038            1,047       830
   Sequencer               1,022            1,213       580
   Total                   47,841           20,306      13,230
   ======================  ===============  ==========  ==========

The hierarchical total exceeds the flat figure because the flat synthesis
optimizes across units. The span filter builds every kernel of every format
at each position and the window select is an any-to-any select, which
explains most of the difference. The loop's registers are the reference
array and its copy (2 x 258 x 10), the raw span (44 x 10, with 8 row
samples), the filtered span (40 x 12), the taps (16 x 2 x 12), the weights
(16 x 4 x 10), the lane sums (16 x 28) and the prediction and output
registers, about 7,900 flip-flops. With the register file, the clock tree
and repair the count comes to 14,550 um2, or about 70,000 cells.

The rebuild of runs 7 to 9 took the synthesized count from 332,258 cells
(run 6) to 275,701 (run 9), still 5.6 times the plan. The size check of the
sign-off counts 251,700 cells of that netlist without buffers and ties,
against its bar of 147,000, and the miss stands as a pending item. The table
below gives the generic gate count of each unit, from a synthesis of the unit
alone by Yosys before mapping, at commit ab0ae24 and at commit c77ad84.

.. table:: Generic gates by unit

   ======================  ===========  ===========  ==========
   Unit                    ab0ae24      c77ad84      Flip-flops
   ======================  ===========  ===========  ==========
   Lanes, 16               60,720       50,400       1,696
   Window select           50,084       44,149       3,100
   Span filter             47,648       42,969       979
   Angle generator         50,176       37,458       2,520
   Reference assembly      25,726       22,202       3,739
   DC and plane sums       23,464       20,057       913
   Reconstruction          20,000       12,279       3,027
   Edge and corner stores  9,464        7,825        2,461
   Line buffer             4,228        6,427        676
   Sequencer               5,400        5,470        1,410
   ======================  ===========  ===========  ==========

Four functions hold most of what remains. Every lane keeps two multipliers
of 15 by 9 bits with a carry-save stage, the per-lane tap select picks any
of 40 span samples for each of 32 taps (lanes 2 to 15 read offsets 0 to 38
over every bench run, so the select cannot be narrowed), the span filter
builds the AV1 strengths 2 and 3 (about 9,500 gates), the HEVC strong
smoothing ramp (about 7,600) and the AV1 upsampling (about 5,200) at every
position, and the DC tree sums 128 samples and both plane gradients in
parallel. Reaching the bar needs these functions shared over beats or
positions, and such a change has not been made or tried.

The timing work of run 15 took the count to 314,284 cells with 26,616
flip-flops at commit 97882e8, or 285,110 cells by the size check. Flat
synthesis merges registers with equal inputs, so the copies made to split a
fanout carry the keep attribute, and a hook of the synthesis step keeps
their flip-flops. Adders on paths where the mapper would build ripple
chains are written as prefix adders whose levels are kept. Both cost area,
about 14% of the cells between runs 13 and 15.

With cell area A (scan flip-flops counted) and the 7,490 um2 of macros, the
core at 54% is (A + 7,490) / 0.54, and at 2:1 its height is the square root
of half that area, rounded up to whole rows. For the first synthesis the
floorplan counts 42,047 um2 of cells and 1,419 um2 of growth where the scan
flip-flops replace the plain ones, so A = 43,466 um2. The core is then
94,500 um2, or
434.7 x 217.4 um (8,050 sites by 805 rows), which the first placement used.
Placed, with taps and repair buffers, its utilization came to 56.5%
(53,391 of 94,482 um2). At the count's 14,550 um2 the core would be
286.2 x 143.1 um. The outline is fixed at RTL freeze from the synthesis of
that RTL.

5.2 Floorplan
-------------

The floorplan follows the data flow from west to east. The regions are
given in the table below on the core of section 5.1, with x from the west
edge and y from the south edge. They do not overlap. The macros stand
where the flow places them, the line buffer centred at 0.507 of the core
width, the edge stores from 0.178 of it and the transpose tile against the
east edge. The density column takes the synthesized area of each unit from
section 5.1, which with padding is close to its placed area, and is an
estimate.

.. table:: Regions

   ============  ========================  ================================================  =========
   Region        Place (um)                Contents                                          Density
   ============  ========================  ================================================  =========
   Control       x 0-30, y 0-50            APB bridge, synchronizers, register file          57%
   Intake        x 0-30, y 50-217          Port registers, descriptor queue, sequencer,      32%
                                           residual queue
   Edge stores   x 30-130, y 0-50          4 macros in two mirrored pairs at the south       56%
                                           edge (x 77-127), corner store and capture
                                           stage above
   Above line    x 30-310, y 173-217       8 macros in four mirrored pairs at the north      21%
                                           edge (x 138-303), read staging and top corner
                                           store beside them
   Reference     x 30-290, y 50-173,       Reference array and its copy, gather, window,     64%
                 and x 130-290, y 0-50     filter, sum tree
   Lanes         x 290-410, y 0-173,       16 lanes and the angle generator                  61%
                 and x 310-410, y 173-217
   Output        x 410-435, y 0-217        4 transpose macros in two mirrored pairs          53%
                                           stacked at the southeast (y 0-60),
                                           reconstruction, output register
   ============  ========================  ================================================  =========

The reference and lane regions are the densest, because the span filter,
the window select, the multipliers and the adders are almost all padded
cells. The window select is placed at the east side of the reference
region, next to the lanes, to keep the wide select short. The residual bus
crosses from the intake to the output region outside the loop and is
pipelined.

Each mirrored pair turns its pins, which all lie on one long edge of the
macro on M4, towards a shared channel of 8 um. The line-buffer banks are
also turned upside down (R180 and MX), so that the clock pin at one end of
the pin edge lies at the open end of the channel, beside its clock gate,
and not against the core's top edge. Pairs abut back to back, and
the macros keep a halo of 2 um for rows and straps. Taps and end caps are
placed on every row, beside every macro and at most 25 um apart in a row,
so every cell lies well within the 30 um to a tap that sign-off allows.

The channels hold no rows, so each carries a placement blockage over the
height of its macros. Without it, timing-driven global placement, which
raises its own density target to make room for the cells it resizes, left
flip-flops deep inside a bank channel, further from a row than the
legalizer reaches. Global placement is timing-driven because it took the
placed worst slack of one netlist from -932 to -410 ps (run 14). It keeps
the cells that it resizes, so the placed utilization lies a few points
above the outline's 54% (55.9% in run 17).

5.3 Pins
--------

The pins are placed by edge as given in the table below. Pins on the west
and east edges are on M4 and those on the south edge on M5, and no pin is
on M6 or M7. The share counts the tracks of the core edge (M4 and M5 at a
pitch of 48 nm), with the south edge's three groups together.

.. table:: Pins by edge

   =====  ==================  ==============================================  =====  ======  =====
   Edge   Layer and place     Ports                                           Pins   Tracks  Share
   =====  ==================  ==============================================  =====  ======  =====
   West   M4                  ``desc_*``, ``resid_*``                         260    4,529   5.7%
   East   M4                  ``recon_*``                                     163    4,529   3.6%
   South  M5, southwest       ``clk``, ``rst_n``, ``pclk``, ``presetn``,      93     9,056   1.4%
          corner              APB, ``irq``
   South  M5, west of centre  ``scan_mode``, ``scan_en``, ``scan_in``         18
   South  M5, east of centre  ``scan_out``                                    16
   =====  ==================  ==============================================  =====  ======  =====

The clock pins are next to each other at the southwest corner, where the
media clock controller sits.

The handshake outputs ``desc_ready``, ``resid_ready`` and ``recon_valid``
leave a register through the gate that forces them low from reset
assertion. Global placement leaves both among the register's other loads,
up to 250 um from the port (run 22), so before repair the gate and the
cells that reach it over nets of at most two loads (the register, buffers
and the reset copy) are moved beside the port and legalized there.

5.4 Clock tree
--------------

The ``clk`` tree starts at the southwest corner. A trunk of placed buffers
climbs from the clock pin to the middle row of the core and runs east to
its centre, with a repeater at most every 160 um, and a balanced H-tree of
four levels reaches sixteen tap points, one at the centre of each sixteenth
of the core. Trunk and H-tree repeaters are BUFx12f and the tap buffers
BUFx16f, and every net above the leaf level is routed on M6 and M7, the
tree layers. Every flip-flop is connected to the tap of its sixteenth, so
that no leaf tree spans more than 106 x 53 um at the present outline. The
flow builds each leaf tree itself in two levels: the flip-flops of a tap
are halved across their longer side until a group holds at most 32, a
BUFx12f leaf buffer at the centre of each group drives it, and the leaf
buffers are grouped the same way, at most 8 under a BUFx16f mid buffer. A
tap with more than four mid buffers gets further tap buffers on the same
input, each driving a group of them. The tree builder, which put a root
buffer and two levels above its leaf buffers (about 125 ps below a tap),
builds only the ``pclk`` tree. A tap with few flip-flops gets a shallower
leaf tree than a full one, so buffers are added ahead of its tap buffers
until the mean arrival of its flip-flops lies within half a buffer delay
(about 7 ps) of the latest tap.

The only clock gates are the 24 macro gates (ICGx8DC), one for each macro
clock pin.
Each is placed at the end of its macro pair's pin channel nearest the clock
pin, and the gates of one channel share a leaf buffer on the input of the
tap buffers. These leaf buffers are built before the balance, so that
their load counts in it. The gates stay off the tap
nets while the leaf trees are built, so that the tree builder does not
count them as sinks. Leaf buffer, gate and channel wire together take
about as long as a leaf tree, so the macro clock pins arrive with the
flip-flops or early, in the direction of the offset of section 4.4. Every
macro clock pin (25 fF) is thus a sink of the tree from the start.

The whole ``clk`` tree uses SLVT cells. Trunk and H-tree wires keep double
spacing and the minimum width, because the next width that the kit's
tables allow (0.16 um) does not fit between the reserved tracks of M6 and
M7. The ``pclk`` tree is a small leaf tree in the
control region.

The insertion delay is estimated in the table below on the outline of the
first synthesis, for double-spaced wires and SLVT repeaters of twelve times
the minimum drive about every 160 um, which take 0.28 ps a micron.

.. table:: Clock insertion estimate at SS

   ================================================  =========
   Part                                              Delay
   ================================================  =========
   Port and first buffer                             25 ps
   Trunk, 326 um from the corner to the centre       91 ps
   H-tree, 245 um to a tap                           69 ps
   Leaf tree, three levels                           105 ps
   Macro clock gate                                  40 ps
   5% derate                                         17 ps
   Total at a macro clock pin                        347 ps
   ================================================  =========

The targets at the slow corner are an insertion delay of at most 350 ps
and a skew of at most 80 ps over every flip-flop and macro clock pin, with
clock-pin slew within 60 ps at the typical corner. The same tree in LVT is
about 20% slower and would reach 410 ps, which is why the trunk is SLVT.
At the present outline the estimate leaves only 3 ps of margin, and at the
count's outline of section 5.1 the same tree takes about 290 ps, so the
insertion delay depends on the rebuild shrinking the core.

The first tree was built on the outline of the first synthesis (423 x 212
um) and measured after its repair, with the wires estimated on M5 at the
slow corner. The table below sets it against the estimate.

.. table:: Clock insertion of the first tree at SS

   ==========================================  ========  ============
   Part                                        Estimate  Measured
   ==========================================  ========  ============
   Port and first buffer                       25 ps     28 ps
   Trunk, 278 um in two segments               91 ps     111 ps
   H-tree, 238 um in four levels               69 ps     128-178 ps
   Leaf tree and balance buffers               105 ps    110-160 ps
   Latest flip-flop or macro clock pin         347 ps    445 ps
   Earliest flip-flop or macro clock pin                 391 ps
   ==========================================  ========  ============

The wires take 0.40 to 0.55 ps a micron on the M5 estimate, against the
0.28 ps of the estimate, so the tree misses the insertion limit by about
95 ps on this outline. Its skew, 54 ps, is within the limit.

The present tree was measured on the placement of 31eef7d (run 13, which
repeated run 12), after its repair, in the same way. The table
below gives the latest flip-flop's path.

.. table:: Clock insertion of the present tree at SS

   ==========================================  ============
   Part                                        Measured
   ==========================================  ============
   Port and first buffer                       31 ps
   Trunk, four buffers over about 245 um       116 ps
   H-tree, four levels to the tap              137 ps
   Balance, mid and leaf buffers, pin          108 ps
   Latest flip-flop or macro clock pin         389.8 ps
   Skew                                        31.4 ps
   ==========================================  ============

A buffered M5 line takes 0.44 to 0.46 ps a micron and the H-tree about
0.6, so the taps are reached at 274 to 299 ps whichever buffer repeats
them. Below the taps only about 65 ps would be left for a 350 ps tree, so
the limit is missed by 40 ps on this outline. Trunk and H-tree routed on M6
and M7, whose resistance is lower, would reach the taps at about 251 ps by
the same estimate. The line-buffer clock pins lie at the far end of their
channels and reach 81.5 ps of slew at the typical corner, over the 60 ps
limit. With the banks turned upside down, so that the clock pins lie at the
gates (the data pins still facing their channels), they arrived at 338 to
346 ps with 29 ps of slew at SS in a trial of the tree alone, and the flow
now places them so.

The tree on the tree layers was measured on the placement of run 17
(97882e8) with the stages of 2c23003 (run 18). The table below sets it
against the tree of run 17 at the slow corner. The project's clock check
estimates every unrouted clock wire on M5, so it reads high at the tree
stage.

.. table:: Clock insertion on the tree layers at SS (run 18)

   ==============================================  ============  ============
   Figure                                          Run 17 tree   Run 18 tree
   ==============================================  ============  ============
   Insertion at the tree stage, M5 estimate        412.0 ps      390.5 ps
   Insertion at the tree stage, tree layers        375.5 ps      344.8 ps
   Skew at the tree stage, M5 estimate             56.3 ps       49.3 ps
   Insertion after global route                    406.6 ps      368.8 ps
   Skew after global route                         57.0 ps       52.7 ps
   ==============================================  ============  ============

Buffered lines of BUFx12f take 0.42 ps a micron on M5, 0.34 on M6 and
0.32 on M7. After global route the insertion is 24 ps above the tree
stage's figure, because the leaf nets route on M2 to M4 and the densest
taps of the span filter, balanced late at the tree stage, become the
latest sinks. The limit is missed by 19 ps there.

5.5 Power grid
--------------

The grid uses the layers given in the table below. The block's supply pins
are its M9 straps.

.. table:: Power grid layers

   =====  ================================================================
   Layer  Use
   =====  ================================================================
   M1-M2  Rails along the rows
   M5     Vertical straps of 0.12 um at a pitch of 5.4 um, joining the
          rails and the macros' M4 supply pins, at half that pitch over
          the register files
   M8     Horizontal mesh
   M9     Vertical mesh, block supply pins
   =====  ================================================================

The via stacks from M5 to M8 pass M6 and M7, and each of their cuts lies
on a track that is not reserved. The estimated power at the typical corner
and the workload's activity is given in the table below. The sign-off adds
3 mW for each ``fakeram_256x64`` and 2 mW for each ``fakeregfile_64x64`` on
top of what their Liberty views give, so the specification's SRAM power is
counted at least once. The hand-off note states this.

.. table:: Power estimate

   ============================================================  =========
   Part                                                          Power
   ============================================================  =========
   Flip-flop clock pins, 19,467 at 1.5 fJ a cycle, 60% clocked   18 mW
   Clock tree                                                    10 mW
   Logic, 0.21 mW for every 1,000 cells                          80 mW
   Leakage                                                       16 mW
   Macros, Liberty, gated clocks                                 26 mW
   Macros, the specification's figures (8 x 3 + 8 x 2)           40 mW
   Total                                                         190 mW
   ============================================================  =========

Over the core of 0.0945 mm2 this is a density of 2.0 W/mm2, and at 0.70 V
a current of 271 mA in each rail. The static drop must stay within 2% of
the supply on each rail, 14 mV, so the grid from the M9 pins to the farthest
cell must act as at most 52 mOhm. The block is one level, so this share is
the whole of its budget. It is divided as 5 mV in the M8 and M9 mesh, 5 mV
in the M5 straps and via stacks and 4 mV in the rails. A register file
draws up to 7.5 mW (5.5 from Liberty with both clocks running, 2 added)
over 234 um2, sixteen times the block average, so its M5 straps are
doubled and its via stacks sized for its 10.7 mA. The mesh pitch and width
are set from the first power figure.

5.6 Manufacturability rules
---------------------------

The three rules of the product line only add restrictions. A script reads
the installed kit at build time and writes them as flow inputs, and a script
checks each on the routed database. The table below states each rule, what
is generated and what the check counts, which must be zero.

.. table:: Manufacturability rules

   ================================  ===================================  ==================================
   Rule                              Generated from the kit               Counted on the routed database
   ================================  ===================================  ==================================
   Clock nets above the leaf level   Layer range M5 to M7 for those       Clock wire segments on any other
   route on M5 to M7 only            nets, from the technology LEF        layer, except the vias of a stack
                                                                          that lands on a pin
   One site of padding on each side  List of masters with five or more    Cells other than fill within one
   of every cell with five or more   signal pins, from the cell LEF,      site of a padded cell in its row
   signal pins                       padding set before every
                                     legalization
   One track in four on M6 and M7    Routing obstructions on tracks 0,    Wires or vias on a reserved
   stays empty                       4, 8 and so on of the kit's track    track
                                     grid, across the block
   ================================  ===================================  ==================================

A clock net is at the leaf level when it drives a flip-flop or macro clock
pin. Every other net of a clock tree, the clock port's net and the inputs of
the clock gates included, is above it. A signal pin is every pin that is
not a supply pin, so a scan flip-flop (``D``, ``SI``, ``SE``, ``CLK``,
``QN``) is padded, as are full adders, ``AO22``, ``AOI22`` and wider
gates. Track k of M6 or M7 lies at the kit's offset plus k times 64 nm from
the die origin, on M6 in y and on M7 in x.

The reserved tracks become routing obstructions once the power grid is
built, because the grid generator drops every strap that meets an
obstruction. The padding is set before every legalization, in placement
and after the clock tree. The global router restricts to M6 and M7, inside the
rule's range, every clock net that reaches no register clock pin, which
matches the definition above, and the detailed router keeps to its guides.

6 Timing
========

6.1 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The
functional budgets are given in the table below. Every functional port is
driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

.. table:: Port budgets

   ======================  ===========  ============
   Ports                   Input delay  Output delay
   ======================  ===========  ============
   ``desc_*``              450 ps       500 ps
   ``resid_*``             400 ps       500 ps
   ``recon_*``             450 ps       500 ps
   APB ports and ``irq``   4 ns         4 ns
   ======================  ===========  ============

Every input is registered at the edge where it enters, and every output is
driven by a register. The four handshake outputs are then gated by their
reset (section 2.2). Scan ports have their own budgets in ``shift``.

6.2 Crossings
-------------

Every path between the two clocks, every path from ``rst_n`` to a register
or to the gate of a handshake output, and every path from ``presetn`` to a
register is bounded by a maximum delay of 1.0 ns. The path from ``presetn``
through the APB reset synchronizer's clear to the ``pready`` gate has no
bound, because a maximum delay ending at ``pready`` would have to absorb
the port's 4 ns output delay. The held APB address and data are read in the
core, and the read data in the bridge, only after the handshake has passed
two synchronizer stages, which takes at least 2 ns in ``clk`` and 20 ns in
``pclk``. The bound therefore keeps the held values settled before they are
used. The bound on the reset gating ends at the gate, because the path from
the gate to the port is already held by the port's output budget.

The read data and error flag (``apb_rdata``, ``apb_err``) are loaded only
at the ``clk`` edge after the core takes a request, and the acknowledge
(``apb_ack``) rises at that edge. The acknowledge falls only once the
synchronized request is low, and no request is taken while it is high.
Neither the acknowledge nor the response is cleared by the core reset. The
bridge loads ``prdata`` and ``pslverr`` at a ``pclk`` edge where its
request and its synchronized acknowledge are both high, drops the request
at that edge, and raises the next request only after it has seen the
acknowledge low. The response is therefore constant from the rise of the
acknowledge until the bridge has dropped the request, and a core reset in
that time cannot change it.

A core reset that arrives after the acknowledge has risen leaves it high,
so the request is not taken again when the reset ends. The bridge
completes the transfer with the held response, or with an error if it sees
the core's alive level fall first. The acknowledge rises only at an edge
where the core is out of reset, so a reset that arrives between the take
and the acknowledge stops it. The response loaded at that edge is never
used, and a request still raised when the reset ends is taken again and
answered with an error. Because the reset asserts asynchronously, a take
at the edge where it arrives can read registers that it is clearing. The
1.0 ns bound brings the reset to every register by the next edge, so that
response is never acknowledged. A reset that arrives at the acknowledge
edge itself can leave the acknowledge metastable for a short time, which
the bridge's synchronizer absorbs. The response loaded there is complete,
because it was read from registers that the reset had not yet reached.

6.3 Vt mix
----------

At most 32% of the standard cells may be SLVT, for the subsystem's leakage
budget, and LVT is free. The share counts cell instances, with fill, taps,
end caps and decap left out. The clock trunk, H-tree and gates are SLVT
from the first tree, about 1% of the cells, and timing repair may use SLVT
on the loop's paths within the limit. The first synthesis has 11.5% SLVT
cells.

6.4 Repair after the clock tree
-------------------------------

Once the tree is built, the port budgets are read again against the mean
arrival of the built tree, and the clocks are propagated. Hold is then
repaired at the fast corner with a margin of 10 ps, with the kit's delay
cells allowed, because the 300 ps hold uncertainty of ``pclk`` would
otherwise take many plain buffers a path. A setup repair of every
failing endpoint at the slow corner follows. After global route, setup is
repaired again on every failing endpoint with the global-route
parasitics, the moved cells are legalized and their nets routed again,
and hold is repaired in a second round on the rerouted leaf clock nets.
Both corners are loaded in one session, which is exact here because
neither clock is divided.

7 Verification
==============

A bit-exact reference model writes the test inputs and expected outputs
into tests/cases. The self-checking testbench reads them and is written
from this specification and the interface specification by someone other
than the RTL's author. Its runs cover each format at both bit depths,
every block size and mode class, back-pressure, illegal descriptors,
pass-through blocks, each reset alone in mid-traffic and an access in the
first cycle after each reset ends. The workload run sustains dependent 4x4
chains and a mixed picture, gives the activity for power and reports the
loop figures of section 3.2.

Directed pictures for a known hazard are kept only when they can show it.
The case generator runs each such picture a second time through a model of
the fault (an inter-coded corner used under constrained intra prediction,
the intra flag of one edge unit taken as set, or a corner taken from the
superblock's own bottom row) or through the wrong order of smoothing and
projection, and stops unless every target block comes out differently.

The project's own scripts cover the scan shift simulation through all 16
chains, a four-state simulation in which no control output is unknown after
reset, clock insertion and skew, utilization and outline, the Vt mix and
the three rule checks. The findings of the architecture review and the runs
that cover them are listed in the Roseroot-IPRED design review.
