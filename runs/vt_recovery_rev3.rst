SLVT cells on relaxed paths in revision 3
=========================================

Release 1.3's layout of revision 3 ended with 13 SLVT cells, 10 of them on
paths with more than 100 ps of slack at sign-off, 9 in the TAP. The Vt
recovery judges every cell by the flow's own constraints, and those time the
scan_en tree as a core-clocked input from a core register's clock arrival.
Its crossings into the TAP (tck) and bridge (fabric_clk) registers are bounded
at one core period, which leaves about 350 ps to cross the strip from the
east-edge pin to the TAP at the west end. Repair built an SLVT chain for that
path, which was the worst setup path of the layout at the clock tree (50.2 ps),
and the recovery refused to slow it below its 50 ps floor. Every sign-off mode
holds scan_en constant, so at sign-off these cells sit on no timed path, or on
paths with over 100 ps of slack.

The 13 cells of release 1.3's layout, with the flow's setup slack at final and
sign-off's in the modes (a dash where no mode times the cell):

=====================================  ========  ==========  ========  ===========================
cells                                  flow      func,       shift     made SLVT by
                                       (ps)      capture,    (ps)
                                                 mbist (ps)
=====================================  ========  ==========  ========  ===========================
``input6337`` (scan_en port buffer),   114.8     -           -         placement
``rebuffer4468``
``rebuffer4982``, ``8650``, ``10638``  122.7     -           -         placement and clock tree
                                                                       repair
``rebuffer10649``                      122.7     -           -         global route repair
``rebuffer8643``, ``8645``, ``8664``   121.8     -           -         clock tree repair
``output7917``, ``rebuffer8446``       70.7      1120.7      70.7      global route repair
(``tdo``)
``_09368_``                            60.5      60.5        3995.8    global route repair
``u_regs._1488_``                      108.3     108.3       4043.6    global route repair
=====================================  ========  ==========  ========  ===========================

Fix: with ``VT_RECOVER_UNTIMED_MARGIN`` set (revision 3 only, 20 ps, the
clock tree stage's repair margin), the recovery puts each mode's case
analysis of ``VT_MODE_SDCS`` on the flow's constraints in turn, and the pins
that no mode times take that floor in place of 50 ps. It stops on a case
analysis that it cannot read, one that matches nothing, or the setting without
modes, and was seen to stop on each. ``u_regs._1488_`` is a different case: the
last recovery runs on global-route estimates, where the path had 62.4 ps,
and only the extraction gave it more.

On release 1.3's placement of revision 3 (mode figures setup and hold in ps,
from the flow's own timing in the order of the final stage):

=============  ============  ============  ============  ============  ============
stage          SLVT (over    func          shift         capture       mbist
               100 ps)
=============  ============  ============  ============  ============  ============
cts, before    18 (0)        42.2 / 10.0   51.2 / 10.0   42.2 / 10.0   42.2 / 10.0
cts, after     6 (0)         42.2 / 10.0   51.2 / 10.0   42.2 / 10.0   42.2 / 10.0
final, before  13 (10)       40.2 / 8.2    70.7 / 8.2    40.2 / 8.2    40.2 / 8.2
final, after   3 (0)         56.9 / 5.6    65.2 / 5.6    56.9 / 5.6    56.9 / 5.6
=============  ============  ============  ============  ============  ============

The three left are the ``tdo`` output path, tight in shift. The released levels
rebuild byte for byte with the setting empty, and the recovery with the
floor set to 50 ps gave the old clock-tree database byte for byte. The flow's
own worst slack at the clock tree and global route now reads about 20 ps, on
the scan_en tree that only the flow's constraints time.

The gated layout of revision 3 (``signoff_record_rev3_gated``) ends with 16
SLVT cells, none on a path with more than 100 ps of slack.

Not checked: hold at final fell by 2.6 ps in every mode and shift setup by
5.5 ps on the trial placement, which we took as layout noise. Sign-off was not
run on that trial, only on the gated layout.
