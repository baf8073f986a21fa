Cell count by lane count
========================

The Heuchera-DPD requirements plan about 37,000 placed cells and accept 2 to 4 lanes, the
lane count being the main lever on size. We synthesised the whole level with the project's
own script (``make synth``, ss_100C_1v60 Liberty, Booth multipliers, delay-oriented ABC
mapping) at each lane count, from commit bce7e3c.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Standard-cell area (um2)
     - Macros
   * - 2
     - 65,145
     - 439,200
     - 6
   * - 3
     - 83,961
     - 553,300
     - 8
   * - 4
     - 94,495
     - 616,700
     - 10

The counts include about 15,000 buffers and inverters that the delay-oriented mapping adds.
Before the area pass of the same commit series, LANES 3 gave 104,602 cells. The area pass
replaced half-width product registers with Booth and carry-save trees and shared the analysis
and synthesis datapaths between the bands, with the schedule unchanged and the bench passing.

No lane count comes near 37,000. LANES 2 comes nearest, so the design is built with LANES 2
from here on: four coefficient macros and two capture macros, four terms per subband sample
(x, x|x|^2, x E_o, x|x|^2 E_o). The intermodulation terms of the third lane are left out
by that setting, as the plan provides, and return at LANES 3 without any RTL change.

With LANES 2 the sign-off bench passes all eight runs (cycles_per_sample 4, identity SNR
43.84 dB).
