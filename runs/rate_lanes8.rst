Rate at LANES = 8, interval by interval
=======================================

The README and D0's quantity table gave 4,028 cycles a block for A0 and C1 at ``LANES`` = 8 and 4,034 for D0. Those are the testbench's ``FIGURE block_cycles``, which averages the five intervals between the last beats of its six back-to-back blocks, counting from the first block. At 8 lanes the first interval is short, because the first block waits for no scorer, so the figure depended on how many blocks were averaged and understated the sustained rate.

``make lanes8-intervals`` (commit c312306) runs the workload of each level's locked bench at 8 lanes in the simulator, on a copy of the bench with the engine's instance set to 8 lanes and a line printed at each block's last beat, and ``scripts/block_intervals.py`` gives the intervals and their mean from the second block on. Each run takes under a second and ends in ``BENCH PASS``::

  A0: intervals 3624 4129 4129 4129 4129; mean from the second block on 4129; bench figure (from the first block) 4028
  C1: intervals 3624 4129 4129 4129 4129; mean from the second block on 4129; bench figure (from the first block) 4028
  D0: intervals 3630 4135 4135 4135 4135; mean from the second block on 4135; bench figure (from the first block) 4034

The specification now defines the rate as the mean from the second block on. The 8-lane rate is 4,129 cycles for A0 (B0 and C0 share its RTL) and C1, and 4,135 for D0, against the schedule's estimate of about 4,140. It stays a listed miss against the specification's 2,650. At 16 lanes every interval is equal (2,088 cycles for A0 to C1, 2,094 for D0), so the bench's figure and the rate agree and those figures stand.

The script fails on a run that did not pass or printed fewer than six blocks; it was seen failing on an empty log.
