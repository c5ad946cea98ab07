================================================
Kilcullen-RAST threshold-voltage mix and leakage
================================================

Each level is measured by ``checks/vt_mix.py`` (``make check-vt-lane``, ``make check-vt-top``) on three of its
databases: routed before leakage recovery (``5_route``), after recovery (``5_4_recover``) and the final database
after the last repair (``6_final``). For each it counts the level's own standard cells by threshold voltage,
sums their leakage at SS, TT and FF, and reads setup and hold WNS at SS and FF in the functional mode from the
database's own extraction. The check fails when SLVT exceeds 25% of cells, when RVT is below 35% after
recovery, or when the final database misses setup or hold at either corner. The script writes each table
below; the tables are committed as it wrote them.

rast_lane
=========

From run lane-15, the tile built from commit 10fe6b8 on a machine of 15 cores (8 threads), measured with
``make check-vt-lane`` on its databases. The table is ``doc/vt_mix_lane.rst``:

.. include:: vt_mix_lane.rst

Timing repair on this build left 20.7% SLVT cells in the routed database. Recovery takes 8,659 cells back to
RVT and 65.7% off the leakage at SS (745.7 to 255.7 uW) for 5.6 ps of setup at SS. The last repair then meets
hold at FF (-7.4 to +3.2 ps); its counts show 13 more SLVT cells, 13 fewer LVT cells and no added cell. The final
database meets both targets (82.9% RVT, 1.8% SLVT) and timing at both corners. The same checkout built on a
2.0 GHz machine (lane-13) gave 0.8% SLVT before recovery, 273.3 to 216.9 uW and 85.2% RVT in the final
database.

rast_top
========

The top has no table from a build that also signed off its tile. The top of build-1 did not reach its routed
databases within the session (``runs/build1.rst``). The last measured top is run top-17 (``make check-vt-top``
on its databases, ``runs/top17.rst``): 79.7% RVT, 18.4% LVT and 1.9% SLVT in the final database, and leakage of
the top's own cells at SS of 589.3 uW before recovery, 350.2 uW after it and 353.9 uW in the final database.
The mix targets are met there, and the check fails on that database's setup miss (-17.5 ps at SS). The top's
table comes from the release build.
