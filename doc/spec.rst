Crete-DEI specification
=======================

Crete-DEI is the motion-adaptive deinterlacer of the TV SoC's main picture
path. It takes the same line of four consecutive fields from the video DMA,
builds the missing line of the current field, and sends two frame lines to the
scaler. A cadence unit recognizes 3:2, 2:2 and mixed film per source and
blends each pixel between weave and the motion-adaptive result. The block runs
on vclk at 1.1 GHz, is implemented flat on ASAP7 with nine 256x64 single-port
macros, and carries the display engine's 288-bit memory return through its
outline on fclk.

The motion detector follows "Motion Adaptive Deinterlacing Combining with
Texture Detection and Its FPGA Implementation" (Yang, Chen and Zhang, IEEE
Int. Workshop VLSI Design and Video Technology, 2005), section 2. In its terms
F(n+1) is the backward field, F(n-1) the forward field and F(n-2) the
forward-forward field.

Ports and registers are specified in the Crete-DEI interface description.
This document gives the processing, the framing, the
pipeline and the physical plan. Every number that verification needs is given
once, here or there.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``DIRECTIONS``
     - 7 (odd, 3 to 7)
     - horizontal search directions
   * - D
     - (DIRECTIONS - 1) / 2 = 3
     - largest direction offset, in luma samples
   * - W
     - ceil((D + 4) / 2) = 4
     - window pairs on each side of the center
   * - window
     - 2W + 1 = 9 pairs
     - 18 luma samples of each of six lines
   * - N
     - 32 to 1,024 pairs
     - pairs per line (64 to 2,048 pixels)
   * - H
     - 1 to 2,048
     - lines of a field

The plan started from five directions. ``DIRECTIONS`` is set to 7 because it
brings the block nearest its planned size of about 50,000 instances; the
cell counts of the three values are in the run records. DIRECTIONS of 3 and 5
give W = 3 and remain supported by the RTL and the bench.

W follows from the widest reach. The 1x9 texture block around x + k spans
x + k - 4 to x + k + 4, so a sample of pair p reaches D + 4 samples to either
side, which is ceil((D + 4) / 2) pairs.

Notation
--------

A line is a row of pairs. Pair p holds (Y0, Cb, Y1, Cr), with luma sample
2p = Y0 and 2p + 1 = Y1 and one chroma sample of each kind per pair. Samples
are 10-bit unsigned. For the missing line being built, six lines are in use:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Field and line
     - Source
   * - ``a``
     - F(n), line above the missing line
     - F(n) line store
   * - ``b``
     - F(n), line below the missing line
     - live, ``dma_data``
   * - ``c``
     - F(n-2), line above
     - F(n-2) line store
   * - ``d``
     - F(n-2), line below
     - live
   * - ``bw``
     - F(n+1), the missing line (backward field)
     - live
   * - ``fw``
     - F(n-1), the missing line (forward field)
     - live

``L[x]`` is luma sample x of line L and ``L.c[p]`` its chroma (Cb or Cr) of
pair p. ``|v|`` is the absolute value, ``sat(v)`` is max(v, 0), ``>>`` is an
arithmetic right shift, and all sums are exact (no wrap).

Horizontal edges. A luma index below 0 reads sample 0, and one above 2N - 1
reads sample 2N - 1. A chroma index below 0 reads pair 0 and one above N - 1
reads pair N - 1. No sample of another line or field ever enters the
computation.

Vertical edges. At the first output line of a bottom field there is no line
above, so ``a`` reads as ``b`` and ``c`` as ``d``, and the previous line's
history ``hv`` reads as 0. At the first output line of a top field ``hv`` reads
as 0.

Field and line framing
----------------------

One transfer on the DMA port carries pair p of one line of each of the four
fields plus the two 6-bit histories of the missing pixels 2p and 2p + 1.
``dma_sof`` marks the first transfer of a field, ``dma_eol`` the last
transfer of each line and ``dma_eof`` the last transfer of the field, which
also carries ``dma_eol``. ``dma_src`` and ``dma_bottom`` are read only with
``dma_sof``; they are ignored on other transfers, and the block keeps the
values read for the whole field.

DMA line j of a field carries one line of F(n) and F(n-2) (``b`` and ``d``)
and the missing line just above it from F(n+1) and F(n-1). Field line i of a
top field is frame line 2i, and of a bottom field frame line 2i + 1, so the
line index that the DMA reads in each field depends on the parity of F(n).
The DMA's addressing must follow this table, which also gives the extra line
of a top field:

.. list-table::
   :header-rows: 1

   * - Parity of F(n)
     - DMA lines j
     - F(n) and F(n-2) line
     - F(n+1) and F(n-1) line
     - Input history of frame line
   * - bottom (``dma_bottom`` = 1)
     - 0 to H - 1
     - j
     - j
     - 2j
   * - top (``dma_bottom`` = 0)
     - 0 to H
     - min(j, H - 1)
     - max(j - 1, 0)
     - 2j - 1 (not used for j = 0)

For a bottom field this is the same line index in all four fields. For a top
field the current and same-parity fields are read one line ahead of the
opposite-parity fields. The block cannot make up that offset itself: holding
the opposite-parity line for one line time would need about 148 bits a pair
(F(n) line, the F(n-2) difference, F(n+1), F(n-1) and the history), against
the 144 bits a pair that the nine macros hold at 1,024 pairs. The offset is
therefore part of the DMA's addressing, and the integration notes state it.

Each DMA line gives at most one output transfer line of two frame lines:

.. list-table::
   :header-rows: 1

   * - Parity of F(n)
     - DMA lines sent
     - Output of DMA line j
     - Even frame line (``scl_data[39:0]``)
     - Odd frame line (``scl_data[79:40]``)
   * - bottom (``dma_bottom`` = 1)
     - H
     - frame lines 2j and 2j + 1
     - interpolated
     - ``b``, F(n) line j
   * - top (``dma_bottom`` = 0)
     - H + 1
     - none for j = 0 (priming); frame lines 2j - 2 and 2j - 1 for j >= 1
     - ``a``, F(n) line j - 1
     - interpolated

For a top field the first DMA line only primes the line stores (its F(n+1)
and F(n-1) data and history are not used), and the DMA sends F(n) line H - 1
once more as line H, with the missing line 2H - 1 from F(n+1) and F(n-1).
Either way a field of H lines gives exactly 2H frame lines
on H output lines. The output line index of a field counts output lines from
0.

Line length. The field's line length N is the number of transfers up to and
including the first ``dma_eol``, raised to 32 or cut to 1,024. Every later line
of the field is made N pairs long. A short line is padded by repeating its
last transfer (all 172 bits), and the transfers of a long line beyond N are
accepted and dropped. Either event sets the field's ``cut`` or ``padded``
status bit. The history store's timing relies on the minimum of 32 pairs.

Flush. After the last pair of each line the input unit issues W + 2 flush
beats. The front end moves only on beats, so the last pair needs two beats to
reach the window head, W more to reach the center, and the first flush item
behind it releases it from the item hold. Flush beats produce no output.

Framing errors. The DMA sends whole fields. After a vclk reset the block drops
transfers until one with ``dma_sof``.

Pixel processing
----------------

Each output pair holds two luma results, for samples x = 2p and x = 2p + 1,
and two chroma results. The steps below are exact; the reference model in
the testbench computes them in this order.

Luma, for each missing sample x and each direction k from -D to D:

1. Vertical average: ``lc = (a[x] + b[x] + 1) >> 1``.
2. Threshold: ``t = luma_threshold[lc >> 6]`` (8 bits, 16 entries).
3. Same-parity difference: ``dt = max(|a[x] - c[x]|, |b[x] - d[x]|)``.
4. Block matching, 1x3, along direction k:
   ``sad[k] = sum over j in -1..1 of |bw[x + k + j] - fw[x - k + j]|``.
5. Texture consistency along direction k. For m in -1, 0, 1, 2 the gradients
   are ``gb = bw[x + k + 2m] - bw[x + k + 2m - 2]`` and
   ``gf = fw[x - k + 2m] - fw[x - k + 2m - 2]``. Pair m is consistent when
   both ``|gb|`` and ``|gf|`` are below ``texture_threshold``, or when gb and
   gf have the same sign (both negative, or both zero or positive).
   ``tex[k]`` is true when all four pairs are consistent.
6. Best direction ``kb``: the k with the smallest ``sad[k]``. Ties go to the
   direction found first in the order 0, -1, +1, -2, +2, -3, +3.
7. Still: ``still = sad[kb] < 3t and dt < t and tex[kb]``.
8. History. ``hin`` is the input history of x, ``hv`` the updated history of
   the previous output line of this field at x (0 on the first).
   ``hprior = max(hin, sat(hv - history_spread))``.
   ``static = still and hprior < history_threshold``.
   ``hnew = still ? sat(hprior - history_decay) : 63``.
9. Horizontal spread: ``hupd[x] = max(hnew[x], sat(hnew[x - 1] - history_spread),
   sat(hnew[x + 1] - history_spread))``, with neighbours beyond the line
   edges clamped to x itself. ``hupd`` goes to ``scl_data`` and to the history
   store for the next output line.
10. Static value: ``vs = (fw[x - kb] + bw[x + kb] + 1) >> 1``.
11. Edge-based line average: ``e[k] = |a[x + k] - b[x - k]|``, ``ke`` the
    smallest e[k] with the tie order of step 6,
    ``vela = (a[x + ke] + b[x - ke] + 1) >> 1``.
12. Motion coefficient: ``dm = |lc - bw[x]|``,
    ``km = min(motion_coefficient[min(dm >> 3, 15)], 16)``,
    ``vmov = ((16 - km) * vela + km * bw[x] + 8) >> 4``.
13. Motion-adaptive result: ``vma = static ? vs : vmov``.
14. Film blend. The weave partner's sample is ``wv = fw[x]`` when the
    field's partner is the previous field and ``wv = bw[x]`` when it is the
    next field. ``film_on`` is true when ``film_enable`` is set, the source's
    ``film_disable`` bit is clear (version 2 only), the source's mode is not
    video, and the region flag of the pair's region is set (see Cadence). ``dc = |wv - lc|``,
    ``alpha = film_on ? min(film_blend[min(dc >> 3, 15)], 16) : 0``,
    ``y = ((16 - alpha) * vma + alpha * wv + 8) >> 4``.

Chroma, for Cb and Cr of pair p, takes the decisions of luma sample x = 2p.
Directions are rounded to the chroma grid by ``kc = (k + 1) >> 1``, which maps
-2, -1, 0, 1, 2 to -1, 0, 0, 1, 1.

- ``cs = (fw.c[p - kbc] + bw.c[p + kbc] + 1) >> 1`` with ``kbc`` from kb.
- ``cela = (a.c[p + kec] + b.c[p - kec] + 1) >> 1`` with ``kec`` from ke.
- ``cmov = ((16 - km) * cela + km * bw.c[p] + 8) >> 4``.
- ``cma = static ? cs : cmov``.
- ``c = ((16 - alpha) * cma + alpha * wv.c + 8) >> 4``, where ``wv.c`` is
  the partner's chroma of pair p.

The interpolated pair is (y[2p], Cb, y[2p + 1], Cr). The history field of the
output is ``hupd[2p]`` in ``scl_data[85:80]`` and ``hupd[2p + 1]`` in
``scl_data[91:86]``.

Cadence
-------

Regions. The picture is cut into 8 columns and 4 rows. The column of pair p
is the number of ``column_bound`` entries that are at most p, and the row of
output line i is the number of ``row_bound`` entries that are at most i.
Region = 8 x row + column. Both pixels of a pair fall in the pair's region.

Statistics, per region, over the output lines of a field (not priming lines,
not flush beats), for both luma samples of each pair:

.. list-table::
   :header-rows: 1

   * - Statistic
     - Adds per sample
     - Width (saturating)
   * - ``fd``
     - ``|bw[x] - fw[x]|``
     - 24 bits
   * - ``cp`` (comb against the previous field)
     - 1 if ``fw[x]`` exceeds both ``a[x]`` and ``b[x]`` by more than
       ``comb_threshold``, or is below both by more than it
     - 20 bits
   * - ``cn`` (comb against the next field)
     - the same with ``bw[x]``
     - 20 bits

Walk. After the field's last output pair has been counted, the cadence unit
walks the 32 regions and updates the state of the field's source. With
``FD``, ``CP`` and ``CN`` the sums over all regions:

- ``rep = FD < cadence_fd_threshold`` (F(n+1) repeats F(n-1)).
- ``pb = CP < CN`` (the previous field matches better) and
  ``strong = |CP - CN| > comb_margin``.
- Region flags for the source's next field: flag r is set when the region's
  comb count against this field's partner (``cp`` for previous, ``cn`` for
  next) is at most ``region_comb_threshold``.

Each of the four sources has its own state: ``since`` (3 bits), ``lock32`` and
``lock22`` (4 bits each, saturating at 15), ``pb_last``, ``mode``, ``partner``
and 32 region flags. At the walk, in this order:

1. 3:2. If ``rep``: ``lock32 = (since == 4) ? lock32 + 1 : 0`` and
   ``since = 0``. Otherwise ``since = min(since + 1, 7)``, and ``lock32 = 0`` if
   the new ``since`` is 5 or more.
2. 2:2. ``lock22 = (strong and pb != pb_last) ? lock22 + 1 : 0``, then
   ``pb_last = pb``.
   From version 3, a field whose ``cut`` or ``padded`` bit is set then clears
   its source's film state: ``lock32 = 0``, ``lock22 = 0`` and ``since = 7``,
   and steps 3 and 4 give video and previous whatever ``lock_threshold``
   holds. Such a field comes from a source that was switched or lost its
   timing within the field, so the cadence learnt before it must not carry
   over. The other sources are untouched. The source can lock again at the
   earliest after ``lock_threshold`` regular fields: 2:2 relocks after exactly
   that many, while 3:2 needs a repeat and then ``lock_threshold`` more whole
   cycles of five fields, and may meanwhile lock as film22 for a while.
3. Mode. ``film32`` if ``lock32 >= lock_threshold``, else ``film22`` if
   ``lock22 >= lock_threshold``, else ``video``.
4. Partner for the next field. In film32 with ``q = since + 1`` (the phase of
   the next field after a repeat), next if q is 2 or 4, else previous. In
   film22, next if ``pb`` else previous. In video, previous.
5. The region flags computed above replace the source's flags.

A source is reported as mixed when its mode is film and not all of its 32
region flags are set; those regions are interpolated as video. The phase
table follows from 3:2 pulldown: in fields At Ab At' Bb Bt, the repeat is seen
on Ab, and the fields after it pair with previous, next, previous, next, which
is phase q = 1, 2, 3, 4.

A field uses the partner, mode and flags that its source held when its first
beat left the input unit's holding register. The next field's first beat waits
there until the walk is done and no pair of the previous field is left in
the back end, so that the configuration can change at the field start. The
walk handles two regions a cycle.

Status. At the end of the walk the field's source, its ``cut`` and ``padded``
bits, ``FD``, ``CP``, ``CN``, and the state of all four sources are copied to
the register file (see Configuration).

Configuration
-------------

The configuration set (tables, thresholds, region bounds, cadence settings)
lives in the register file on cfg_clk. Software writes a set and then
``COMMIT``. The commit crosses to vclk by a phase handshake, and vclk loads the
whole set into a pending copy. At each field start (the first beat of a field
leaving the holding register) the pending copy becomes the active one, so no
value changes within a field and no field waits for cfg_clk. While a commit is
pending (from the ``COMMIT`` write until vclk's answer has come back, a few
cycles of each clock), writes to the configuration set are refused: the access
completes, nothing is stored, and the sticky ``write_refused`` bit is set.

Each handshake has a two-bit request phase on the requesting side and a
two-bit answer phase on the other, each crossing by a two-flip-flop
synchronizer. A request steps its phase through 00, 01, 11, 10, so one bit
changes at a time. It is outstanding while the request phase is one step ahead
of the answer, and the answering side takes it only then, by copying the
request phase into its answer after the data are taken. The data stay
unchanged while a request is outstanding.

Status comes back the same way. At the end of each walk vclk copies the status
into a holding register and steps its request if no earlier transfer is
waiting; otherwise it sends the newest status as soon as the answer arrives.
cfg_clk copies the whole holding register in one cycle, so a read sees either
the old or the new status of a field, never a mix.

Handshake resets. Under the reset rules of the Crete-DEI integration notes
(Resets), no reset alone creates a transfer, however many transfers came
before it:

- While a domain is in reset, its request phases copy the other side's
  synchronized answers, which withdraws a request of its own and never steps
  ahead of the answer. The answering side only steps forward, so a withdrawn
  request is never taken for a new one.
- A commit stays outstanding through a vclk reset alone: vclk keeps its
  answer phase and its pending and active sets, and takes the commit once the
  reset ends. ``COMMIT`` [0] reads 1 until then, so software sees when the set
  has been loaded, and no access waits for vclk.
- A commit in flight when cfg_clk is reset is withdrawn. If vclk took it within
  three vclk cycles of seeing that reset, the set may have changed while it was
  sampled, so that pending copy is never made active.
- A status transfer in flight when cfg_clk is reset is dropped: the status
  answer copies the request during that reset, and the status copy returns to
  reset values until the next walk's status arrives.
- The status holding register has no reset and changes only when vclk sends a
  new status, so a copy that cfg_clk makes while vclk is reset is whole.
- When each domain sees both resets, as at power-up, all phases clear and the
  sets take their reset values. A domain takes any cycle in which its own
  reset meets its synchronized copy of the other domain's reset for both
  resets. That copy stays high for two edges of the other clock and two of
  its own after the other reset ends, and for good if a clock stops before
  its synchronizer releases; the reset rules keep a reset alone clear of
  both.

Pipeline
--------

Stage map, in cycles after a transfer is captured by the input register, at
full rate (one transfer every cycle, scaler ready). C = 2 + W is the stage at
which pair p sits at the window center (6 for DIRECTIONS = 7):

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
   * - 0
     - input register, line-store read address and write of the previous pair
   * - 1
     - macro read data, live lines delayed
   * - 2
     - 4:1 read select into the window head
   * - 3 to C
     - window shift; at stage C pair p is at the center (pair p + W at the head)
   * - C + 1
     - first-level differences and texture gradients, registered next to the
       window; cadence sample statistics
   * - C + 2 to C + 5
     - sums, minimum searches, threshold, still and static decision, ``hnew``,
       static and ELA values; cadence accumulation
   * - C + 6
     - item hold for the horizontal history spread
   * - C + 7
     - ``hupd``; history store write data
   * - C + 8
     - motion-adaptive result ``vma``; film flag and partner
   * - C + 9 to C + 11
     - film blend
   * - 17, W = 3 only
     - output pair assembly by parity
   * - 18
     - output register (``scl_data``); with W = 4 the pair is assembled by
       parity on its way into it

The latency from input register to output register is 18 cycles at full rate,
in every mode and whatever the film state, to match the progressive bypass.
Pairs 0 and 1 of a line that follows another are the exception: they wait in
the input and holding registers for the flush beats (W + 2 cycles), and after
a field end also for the walk, before their 18 cycles start.
The W stages of lookahead count in it, so a wider window takes its stage from
the assembly register, which has the most slack of the back end.

Front and back end. The front end (input, line stores, window) moves only on
beats, that is, transfers and flush beats. The back end (stages C + 1 to 17)
advances on every cycle with a valid bit per stage. One registered signal,
``advance``, stops both ends together. It drives the enables of the stage
clock gates and of the input unit, and ``dma_ready`` falls with it.

Item hold. ``hupd`` of pair p needs ``hnew`` of pair p + 1. Stage C + 6 therefore
holds the last item that reached it (a pair or a flush beat) and passes it on
only when the next item arrives, so at full rate it is one ordinary stage.
The flush beats after every line push the last pair through, so no pair waits
for the next line. The item held at a field start is always a flush beat, so
no pair is computed with two configuration sets.

Output and skid. The output register is loaded from the skid buffer first and
then from the last back-end stage. ``scl_ready`` steers the output register's load and the
skid buffer's read side in the same cycle, so a transfer refused in one cycle
is still on the port in the next. ``advance`` is registered from the
registered copy of ``scl_ready`` and the skid occupancy. When the scaler
refuses a transfer at edge t, the registered ``scl_ready`` is low after t + 1
and ``advance`` after t + 2, so at most two pairs that were in flight land in
the skid buffer. The skid buffer holds two pairs, and ``advance`` returns only
once it is empty.

Throughput. A line of N pairs takes N + W + 2 cycles of beats, so a
1,920-pixel line takes 966 cycles. At a field end the next field's first line
also waits for the drain to the cadence statistics and the walk (16 cycles for
the regions, then the state update and the status handover), and must still
fit in 1,024 cycles (measured by the bench as the largest ``line_cycles``).

Input holding register. ``dma_ready`` is registered, so transfers go on being
accepted for two cycles after ``dma_eol`` and after ``dma_eof``, and for a
cycle after a fall of ``advance``.
The input register and the holding register form a two-entry queue that keeps
those transfers with their framing bits. After ``dma_eol`` the input unit issues
the flush beats, and after ``dma_eof`` also waits for the walk, before it
releases the held transfer. A field's
source, parity, start and configuration change are taken when its first beat
leaves the holding register.

Line stores and the one-cycle read
----------------------------------

Each line store holds one line of up to 1,024 pairs in four word-interleaved
macros. Pair x sits in macro x mod 4 at word x div 4, in bits [39:0] of the
64-bit word. At each beat x the store reads pair x of the stored line and
writes pair x - 1 of the incoming line, so the read and the write fall in
different macros and the write follows the read of the same address. The
write of the last pair is issued on the first flush beat. Flush beats read
nothing that is used.

The read data passes a 4:1 select into the window head in the next cycle. The
head loads only on beats, and in a cycle without a beat the macro keeps
``ce_in`` and its address, so its read data stays defined until it is taken.
The budget is 218 ps of access, 240 ps with the 10% derate on the macro's
typical-only view, plus the select and about 50 um of wire, within 909 ps less
30 ps of uncertainty.

The derivative ``dei_top_m128`` keeps the function and the timing of the
store but holds each line in two 256x128 macros, two pairs a word. Pair x
sits in macro (x div 2) mod 2 at word x div 4, in bits [39:0] when x is even
and [79:40] when x is odd. The 48 upper bits of each word are written as 0,
and their read data are not used.

- At an even beat x the store reads the word of pairs x and x + 1. At the
  odd beat that follows, that macro keeps ``ce_in`` and its address, so the
  same word supplies pair x + 1 and its read data stays defined.
- At an even beat x the incoming pairs x - 2 and x - 1 are written as one
  word into the other macro, which read that word at beats x - 2 and x - 1.
  Pair x - 2 waits one beat in a 40-bit staging register.
- The last word of a line is written on a flush beat. When the line has an
  odd count of pairs, its high half takes the flush data, which no read uses.

Each macro sees at most one access a cycle, and every write follows the read
of its address. The read data pass a 4:1 select (two macros, two halves) into
the window head in the next cycle, so the one-cycle read, the window, the
latency of 18 cycles and the line time are unchanged.

The history store holds the updated history of the previous output line, four
pairs of 12 bits per word (pair x at word x div 4, bits [12(x mod 4) + 11 :
12(x mod 4)]). Reads follow the front end and writes follow the back end,
which goes on moving in a DMA gap, so the two are not tied to fixed beats:

- A word is read in the cycle after its first pair (x mod 4 = 0) reaches the
  window head, and the read data are registered in the next cycle, so a write
  in a later cycle cannot disturb them. Reads are therefore at least four
  cycles apart.
- The back end gathers the four ``hupd`` values of a word at stage C + 7 and
  pushes the finished word into a write queue of two entries. A word finishes
  at most once in four cycles, except the short last word of a line, which can
  finish in the cycle after the word before it.
- The queue writes its oldest word in any cycle without a read. A read delays
  a write by one cycle at most, so two entries never overflow. An assertion in
  the RTL fails the simulation if a word is pushed into a full queue.

The write of a word follows its last pair's ``hupd`` at stage C + 7, about 13
cycles after its read in the same line, so a line of at least 32 pairs writes
every word before the next line reads it. A DMA gap only moves the writes
earlier against the reads, and a scaler stall stops both ends together.

Reset and clock gating
----------------------

There are two resets, ``vclk_rst_n`` and ``cfg_rst_n``, active low, one per
domain. The pass-through on fclk has none. Each reset is synchronized by two
flip-flops of its own clock, and the flip-flops behind it reset
synchronously, since ASAP7 has no scan flip-flop with an asynchronous reset.
Both resets are asserted together at power-up, for at least 4 cfg_clk cycles
with both clocks running. The configuration sets in vclk and the handshake
phases take their reset values only then, when each domain sees both resets.

The synchronized vclk reset forces every vclk clock gate open, the root gate
included, so that it reaches flip-flops behind closed gates. ``vclk_rst_n``
must be held low for at least 8 vclk cycles and ``cfg_rst_n`` for at least 4
cfg_clk cycles, with the clock running: 2 cycles for the synchronizer, 1 to open
the gates, 1 to reset the flip-flops, and margin. A reset alone has the
effect below under the reset rules of the integration notes (Resets).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``vclk_rst_n``
     - Pipeline, skid buffer, framing, cadence state and statistics return to
       reset values. Every source's cadence state is then ``since`` 0,
       ``lock32`` and ``lock22`` 0, ``pb_last`` 0, mode video, partner
       previous and no region flag set. ``scl_valid`` and ``dma_ready`` are low from the third
       vclk edge of the reset until the reset ends; pairs in flight are lost.
       Transfers are dropped until the next ``dma_sof``. vclk keeps its
       pending and active configuration sets, and the register file keeps its
       values. A commit that is pending when the reset starts, or is written
       during it, stays pending and is loaded when the reset ends. A status
       transfer in flight is lost, and the status copy keeps the last status
       until the next walk. Line store contents are not reset and never read
       before being written in a field.
   * - ``cfg_rst_n``
     - The register file and the status copy return to reset values,
       ``reg_ack`` is low, and a pending commit is dropped or loaded whole.
       vclk keeps its active and pending sets and the picture runs on.

The vclk datapath has one root clock gate. It is open while any of these
holds, and closes otherwise:

- the vclk reset is in force;
- the input register or the holding register contains a transfer, or the input
  unit is padding a line or issuing flush beats;
- a back-end stage holds an item, except a flush item waiting in the item
  hold, which only the next item moves on;
- a history-store read is in progress or a history word is queued;
- ``scl_valid`` is high or the skid buffer holds a pair;
- the cadence walk runs.

The input register sits on the ungated clock, so every accepted transfer
reopens the gate, with or without ``dma_sof``. In the middle of an output line
the item hold contains a pair, so the gate stays open through a DMA pause
there. It can close in a pause within a top field's priming line or between
lines, and the next transfer reopens it in the cycle after it is accepted, with
the front end's state unchanged. The port registers,
the input stage, the vclk side of the register crossings and the reset
synchronizer sit on the ungated clock. Stage gates, the cadence accumulators
and the register groups have their own gates. fclk is never gated.

Test
----

Every flip-flop is a scan flip-flop. There are 16 chains of about equal length
with no chain crossing a clock domain: chains 0 to 13 on vclk, chain 14 on fclk
(576 flip-flops) and chain 15 on cfg_clk. Every clock gate's test enable is
``scan_en``, so all gates are open during shift. Flip-flops are swapped for
scan flip-flops after the floorplan and chains are stitched by location after a
first global placement. Once the clock tree is built they are ordered again by
leaf, so that each scan-in is fed by a flip-flop on its own leaf wherever one
is left. ASAP7's scan flip-flop has only QN, so each chain
inverts at every stage. In the shift mode all three clocks run at 200 MHz and
``scan_en`` is 1.

Clocking and constraints
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Setup and hold uncertainty
   * - ``vclk``
     - 909 ps
     - 5,000 ps
     - 30 ps, 8 ps
   * - ``fclk``
     - 1,000 ps
     - 5,000 ps
     - 30 ps, 8 ps
   * - ``cfg_clk``
     - 5,000 ps
     - 5,000 ps
     - 150 ps, 8 ps

All three clocks are mutually asynchronous. Timing is signed off at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner.

The skew of each clock, the latest less the earliest arrival of the rising
edge at its registers and macros at SS, must be at most 30 ps. The bound comes
from the hold budget. A bare path between two flip-flops on one leaf keeps
22.1 ps of hold at FF beyond the 8 ps uncertainty (10th percentile of the
shift paths, run signoff-12), so registers whose clocks differ by less need no
delay cells. Registers that talk to each other mostly sit on nearby leaves,
whose arrivals differ by a part of the global spread, so a spread of 30 ps
keeps most such pairs within that slack. On the setup side 30 ps is 3.3% of
the vclk period and lies inside the placement margin of 68 ps.

Every input port goes straight into a flip-flop and every output comes
straight from one. The one exception is ``scl_ready``, which also steers the
output register's load and the skid buffer's read side in the same cycle. That
path has 909 - 365 - 30 = 514 ps for about 100 loads near the east edge.

Port budgets count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``dma_*``
     - west
     - vclk
     - 410 ps
   * - ``scl_*``
     - east
     - vclk
     - 365 ps
   * - ``pt_in_data``
     - south
     - fclk
     - 550 ps
   * - ``pt_out_data``
     - north
     - fclk
     - 450 ps
   * - ``reg_*``
     - west
     - cfg_clk
     - 2,500 ps
   * - ``scan_in``, ``scan_out``
     - west
     - chain's clock, shift mode only
     - 1,000 ps

Floorplan
---------

The outline is a rectangle 1.3 wide to 1 tall, with standard cells and macros
at 53% of the core after synthesis, fixed at RTL freeze from the measured
area. The plan estimated 8,400 um2 of cells and a core of about 190 x 146 um.
At RTL freeze the netlist held about 6,100 um2 of standard cells and 6,320 um2
of macros, which at 53% and 1.3 to 1 gave the outline below, with the height
on a whole number of 2.16 um (eight rows) and the width on the site grid. The
outline is fixed in the flow's settings from then on, and the floorplan stage
reports the utilization that each netlist gives on it:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 175.014
     - 133.920
     - 23,437.9
   * - Die
     - 179.334
     - 138.240
     - 24,791.1

- The macros stand upright (16.72 x 42 um, pins on one vertical M4 edge) in
  two rows flush with the north and south core edges, starting at the west
  edge. Within a row they face each other in pairs across a pin channel about
  14 um wide. The south row holds the four F(n-2) macros (about 95 um). The
  north row holds the four F(n) macros and, at its east end with pins facing
  east, the history macro (about 112 um).
- The band between the rows (about 60 um tall) carries the input register at
  the west edge, each window head at the middle of its own four macros (x
  about 47 um), and the compute trees flowing east to the output register at
  the east edge.
- ``dei_cadence`` sits at the east end of the north band and ``dei_regs`` at
  the east end of the south band.
- The pass-through pins lie on the south and north edges within the span of
  the macro rows. Its wires cross the macros on M5 and M7, stage one sits in a
  strip just north of the south row and stage two just south of the north row.
- Signals use M1 to M7. M8 and M9 carry power only. The grid has M1 and M2
  rails and straps on M5 to M9, with M5 straps crossing the macros' M4 supply
  pins. The static drop limit is 2.5% per rail, all of it this block's, with
  2.5 mW per macro. The macro rows carry about 2.7 W/mm2 against a block
  average of about 1.7 W/mm2, so the mesh and the feed pitch are sized for the
  rows.

Figures that rest on the macro's typical-only timing view are estimates.

RTL freeze
----------

The RTL is frozen at the commit that set ``DIRECTIONS`` to 7 (2f0c4ec). The
first whole sign-off runs on it called for no RTL change: setup, hold,
electrical, crossings, structure, equivalence and the drop all pass, and the
bench covers 100% of the lines and 99.2% of the branches. Later changes to
the RTL go through the same review as the plan, and the outline above stays.

One change followed the second review (DR-17 in the design review): vclk keeps
its commit answer and its configuration sets through a reset of its own, so a
commit written during that reset is loaded when it ends. The same change adds
the assertion on the history write queue. The outline is unchanged.

Revisions
---------

Version 1 is the RTL in ``rtl/``, released as 1.0 and 1.1. Version 2 adds
``film_disable`` (``CTRL`` [7:4]) and is built as ECO 1 on the routed
database of release 1.1. Its RTL is version 1 with the patch in ``eco/eco1``,
which adds the four bits to the configuration set ahead of ``film_enable``, so
that every existing register keeps its name and bit positions. The bits pass
through the register file, the pending set and the active set like the rest
of the set, and the cadence unit clears the film flag of a pair whose field's
source has its bit set. The flow document gives the ECO procedure.

Version 3 adds the clear of a cut or padded field (see Cadence) and is built
as ECO 2 on the routed database of the 1.3 GHz grade (release 2.0), in metal
alone with the grade's spare cells. Its RTL is version 2 with the patch in
``eco/eco2``, an override of the walk's next state ahead of the source
registers' reset gating, so that every existing register and next-state net
keeps its name. The select is the input unit's own ``field_cut`` and
``field_padded``, which hold until the walk of their field is done. A clean
switch between two formats of the same width at a field boundary leaves
every line regular, so the block cannot see it. The integration notes give
the software procedure for that case.

The derivative ``dei_top_m128`` (release 3.0) is version 3 with the line
stores on 256x128 macros (see Line stores and the one-cycle read). Its RTL is
version 3 with the patch in ``grades/m128``, which changes only
``dei_linestore`` and adds the wrapper ``dei_sram_wide``. Ports, registers,
``ID`` (0xDE100307) and the function are version 3's.
