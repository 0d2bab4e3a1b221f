Choice of DIRECTIONS
====================

The plan started from five search directions and accepts three to seven, with
throughput unchanged. The RTL was synthesized at each value with the project's
synthesis script, the functional constraints and the slow corner, and the
value that comes nearest the planned size of about 50,000 instances was set.

.. list-table::
   :header-rows: 1

   * - DIRECTIONS
     - W
     - Cells
     - Registers
     - Area (um2, with 6,320 of macros)
     - Clock at synthesis
   * - 3
     - 3
     - 31,434
     - 11,362
     - 11,454.5
     - met by the synthesis estimate, 2 ps spare
   * - 5
     - 3
     - 34,021
     - 11,940
     - 11,832.8
     - met, 0 ps spare
   * - 7
     - 4
     - 37,155
     - 12,670
     - 12,292.5
     - met, 2 ps spare

The placed run of DIRECTIONS = 5 (``place`` stage, commit e011f6b) held
39,756 instances with taps, scan flip-flops and repair buffers, so placement
adds about 6,000 instances to the synthesized count. Seven directions is
therefore the value nearest 50,000, and nothing was added or cut to reach it.

Seven directions widen the window from 7 to 9 pairs (W = 4), which moves the
window center one stage later. To keep the 18-cycle latency, the separate
output assembly register is dropped at W = 4 and the pair is assembled by
parity on its way into the output register: that stage held only a 2:1
multiplexer, with 580 ps of slack into the output register after the change.
Merging two film-blend stages was ruled out, because the blend stage alone is
within 10 ps of the clock at synthesis.

The bench passes at 3, 5 and 7 (the simulator, every run), with a latency of 18
cycles and a largest line of 993 cycles at 5 and 994 at 7.
