Release 1.3: north interface clock structure
============================================

Release 1.3 was planned as a new base whose north interface margin at
1.6 GHz comes from its clock structure: the north end band fed by a
branch of the main tree, without delay cells, so that it scales between
SS and FF as the tree does, and its inputs' hold repaired off their
deepest paths. Nine builds tried it (trials T1 to T9). None gave the
north inputs more room than release 1.2's base, so release 1.3 keeps
release 1.2's layouts, and the flow's clock and hold scripts are back to
release 1.2's (commit ``3a52fbc``). The trials' scripts are commits
``08da346`` (T1 and T2; T1 ran with the hold stage of release 1.2 and the
tiles' clock delays set by the tuning loop) and ``d25a588`` (T3 to T9,
with the knobs ``X_NORTH_BUFS`` and ``X_NORTH_HOLD`` named below; T9 also
lowered the loop's threshold for moving a tap up from 15 to 6 ps, in a
copy that was not committed).

Cause
-----

The run record *Release 1.3: does either timer credit the north inputs'
common clock path?* found that no timer credits the clock path shared by
an input's reference register and its capture register, so only the
capture clock's place at each corner and the hold repair act.

On the north inputs, setup at SS and hold at FF pull against each other
through hold repair. A delay cell costs about 2.2 ps at SS for each ps
that it adds at FF (BUFx2 15/7 ps, HB2 41/18 ps), while the clock tree
scales about 1.7 to 1 between the corners. When the north registers'
clock moves by x at FF (and about 1.7x at SS), setup on a path that needs
hold repair changes by about 1.7x - 2.2x, so a later capture clock is a
loss there and a gain only on paths that need no repair. The handshake
registers (``in_wr``, ``in_used[0]``, ``in_used[1]``, ``out_used[1]``,
``prb_in_ready``) have their short and long paths through the same first
gates, so their hold cells sat on their setup paths in every trial.

A useful measure of a build is the window w = setup (SS) + 2.2 x hold
(FF) of the north inputs' worst paths. The grade's aims (+15 ps setup by
the flow's timer, hold at least +4 ps with the flow's 5 ps target) need a
window of about 26 ps; release 1.2 has about 16 ps.

Trials
------

All figures are the flow's timer at 1.6 GHz on the routed block after
its ECO stage, one corner a session (``make clock-offsets``): the north
group's mean clock offset from the mean of all block registers, and the
worst setup (SS) and hold (FF) of any path from a north input. The tiles
and the placement are release 1.2's in every trial, and from T2 on the
tiles' clock pins keep release 1.2's delay buffers.

=====  =========================================================  ==========  =========  =========  =========  ========
Build  Change against release 1.2                                 north SS    north FF   setup SS   hold FF    hold
                                                                  offset      offset     (north)    (north)    cells
=====  =========================================================  ==========  =========  =========  =========  ========
1.2    chains from the root with delay cells, tuned at FF         -23.1 ps    -5.2 ps    +2.7 ps    +5.9 ps    210
T1     branch from the trunk buffer nearest each group, tuned     -7.7 ps     +4.7 ps    -14.9 ps   +3.2 ps    255
       to the band's mean over both corners
T2     T1, and the north inputs' hold kept from repair and        -6.2 ps     +5.7 ps    -3.8 ps    -4.4 ps    205
       padded by the hold stage where setup keeps 15 ps
T3     T2 with the branches tuned at FF                           -23.2 ps    -4.9 ps    +6.0 ps    -3.2 ps    191
T4     release 1.2's clock with T2's hold stage                   -23.2 ps    -5.3 ps    -20.6 ps   -1.9 ps    232
T5     T3's tuning, north tree of BUFx4 and BUFx6f only,          -11.1 ps    -0.6 ps    +6.1 ps    +4.0 ps    159
       release 1.2's hold repair
T6     T3's clock with release 1.2's hold repair                  -23.2 ps    -4.9 ps    -0.2 ps    +3.3 ps    200
T7     T5's clock, the hold stage's own rule on the handshake     -10.9 ps    -0.6 ps    -23.2 ps   -10.9 ps   160
       inputs only
T8     north tree of BUFx4 only, T7's hold                        +6.8 ps     +11.0 ps   -38.8 ps   -4.0 ps    232
T9     T8's tree tuned within 6 ps at FF (tap one level up),      -15.0 ps    -0.3 ps    -12.2 ps   +11.6 ps   213
       release 1.2's hold repair
=====  =========================================================  ==========  =========  =========  =========  ========

T5, the best, was also read by the sign-off (``signoff run
signoff/padauk_rel_1600.toml --only timing``): +3.3 ps setup at SS
(``prb_in_valid`` to ``u_north.in_wr``) and +6.5 ps hold at FF, against
release 1.2's +5.5 ps and +7.5 ps. The mean insertion of the block's
registers was 376.6 to 380.6 ps at SS and 222.6 to 225.1 ps at FF in the
trials, against 388.2 ps and 229.6 ps in release 1.2. Clock power was not
measured for the trials.

What the trials show
--------------------

- A branch from the main tree does not by itself scale more like the
  band. The north group's offset differed by 12 to 18 ps between SS and
  FF in release 1.2 and in T1, T3 and T6, whatever its feed. The branches
  from the channels still cross a tile on long wires, and so does the
  trunk that they hang from.
- A north tree of small buffers does. With BUFx4 and BUFx6f (T5) the gap
  between the corners fell to 10.5 ps, and with BUFx4 alone (T8) to
  4.2 ps, and the spread inside the group fell from 21 ps to about 10 ps
  at SS.
  T8's tree was 11 ps late at FF, though, and moving its tap one level up
  the trunk to correct that (T9) put 200 um of wire back into the branch
  and the gap back to 14.7 ps.
- The hold stage's own north rule (T2, T4, T7, T8) placed cells from a
  setup reading taken once, before any cell, and several cells for
  different short paths landed on one handshake register's setup path
  (T7: three BUFx2 on ``in_used[0]``'s, -23.2 ps). Repair on extracted
  routes, as in release 1.2, spent setup better but over-padded some
  paths (T9: hold +11.6 ps).
- No trial raised the window above release 1.2's. T5 came closest (w
  about 15 ps by the flow's timer) and read 2.2 ps less setup than
  release 1.2 by the sign-off.

Not done
--------

- The north input logic was not placed as one compact group (the
  placement was release 1.2's in every trial). Wire delay scales about 1
  to 1 between the corners, so shorter wires there would shift setup and
  hold by about the same amount and add little to the window.
- The metal change was not mapped onto any trial base, and no trial was
  signed off in full, since none was kept.
- Builds of one structure were not repeated with other placements, so the
  spread of the north figure across builds (13 builds of release 1.2's
  plan: -19.7 to +3.2 ps) is not known for the trial structures.

A register stage at the north inputs, an RTL change outside this release,
would give the handshake registers a full cycle from the pins and take
their hold cells off their setup paths; by the figures above, the clock
structure and the hold repair alone do not reach the grade's aims.
