B1 and B2: first synthesis and the queue depth
==============================================

The partition's planned size is about 24,000 cells, and ``QUEUE_DEPTH`` (8 to
24) is the parameter that sets it. We synthesized the bank at the planned
depth of 16 and placed it, then at the top of the range.

=====================  ==============  ==============
Figure                 B1 (depth 16)   B2 (depth 24)
=====================  ==============  ==============
Cells after synthesis  17,597          20,808
Flops                  3,052           3,706
SLVT at synthesis      22.5%           25.8%
Cells after placement  17,645          21,978
Outline                106.752 x       106.752 x
                       100.44 um       100.44 um
Utilization            54.8%           60.5%
Setup WNS, placed      +5.6 ps         +1.4 ps
=====================  ==============  ==============

Depth 24 comes nearest 24,000 and is the largest legal value, so the RTL now
defaults to it. The partition is still about 3,200 cells under the plan at
that depth. We did not pad it: the cell count is what the function needs.

B2 kept the outline of B1, so its utilization rose to 60.5%. Run B3 sets the
outline again from 54%.

The worst placed path in both runs runs from the miss-merge table's state
through the fill write word and the parity tree into the SRAM's ``wd_in``.
An attempt to register the fill entry ahead of the write gained 12 ps at
placement but lost a filled way in the testbench's invalidate run, and was
reverted (commit db14e4b).
