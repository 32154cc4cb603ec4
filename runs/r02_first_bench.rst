r02: first bench runs on the whole RTL
======================================

The self-checking bench was written from the interface notes, apart from the RTL, and first run on the whole design at commit 4416d6e. Five of eleven runs passed. The failures had four causes.

============================== ================================================================ ==========================================
Failure                        Cause                                                            Fix
============================== ================================================================ ==========================================
F1, gap inside a frame         A delete at byte 64 or later asked for the realigner's one-beat  The lead is taken before a delete frame
                               lead only when the output reached the delete's beat, so          starts (63a7fcc).
                               ``tx_valid`` fell after beat 1 with the MAC ready.
F2, frames with an empty       The bench followed an earlier text in which such a beat added    Model follows the interface notes, which
last beat                      no byte. The RTL drops the frame.                                drop the frame (182aa2f).
F3, stale frame after a        ``tx_valid`` was gated by the raw pin, which rose again before   Link enable is the pin ANDed with its
two-cycle port reset           the synchronized reset had cleared the output register.          synchronized copy (182aa2f).
F4, deletes that remove a      The model parsed the edited frame again, the RTL kept the        Interface notes settle it as the RTL does
header's first byte            received checksum.                                               (182aa2f).
============================== ================================================================ ==========================================

Before and after, from the bench runs in Verilator (the sign-off command's bench check gave the same verdicts):

=================== ====================== ======================
Run                 4416d6e                63a7fcc
=================== ====================== ======================
workload            fail (F1)              pass
latency             pass                   pass
edits               fail (F1, F2)          pass
header_deletes      fail (F4)              pass
review              fail (F1)              pass
gen_reset           pass                   pass
port_reset          fail (F3)              pass
config              fail (F2)              pass
stalls, two seeds   pass                   pass
linerate            pass                   pass
=================== ====================== ======================

Figures at 63a7fcc: ``rx_beats_per_kcycle`` 1000, ``egress_latency_cycles`` 11 (counted from the buffer write, 17 ``gen_clk`` cycles after the rx transfer), line rate behind a jumbo and twenty 60-byte frames 71.3%.

The zero-delay simulation never samples a synchronizer late, so the plan's worst phase, one cycle more, is not reproduced by the bench, and its latency limits of 11 and 12 have one cycle of slack that the bench cannot exercise.
