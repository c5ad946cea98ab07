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

From run lane-13, the tile of build-1: a clean clone of commit a765b65 built by ``make signoff`` (8 threads),
measured with ``make check-vt-lane`` in the same build. The table is ``doc/vt_mix_lane.rst``:

.. include:: vt_mix_lane.rst

Recovery leaves 5,667 more RVT cells and takes 20.6% off the leakage at SS (273.3 to 216.9 uW) for 3.2 ps of
setup at SS. The last repair then meets hold at FF (-3.5 to +3.7 ps); its counts show eight more SLVT cells,
eight fewer LVT cells and no added cell. The final database meets both targets (85.2% RVT, 0.3% SLVT) and
timing at both corners.

rast_top
========

The top has no table from a build that also signed off its tile. The top of build-1 did not reach its routed
databases within the session (``runs/build1.rst``). The last measured top is run top-17 (``make check-vt-top``
on its databases, ``runs/top17.rst``): 79.7% RVT, 18.4% LVT and 1.9% SLVT in the final database, and leakage of
the top's own cells at SS of 589.3 uW before recovery, 350.2 uW after it and 353.9 uW in the final database.
The mix targets are met there, and the check fails on that database's setup miss (-17.5 ps at SS). The top's
table comes from the release build.
