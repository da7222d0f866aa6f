S6: the S5 layout with the supply points at the bumps
=====================================================

The sign-off configuration's supply points were a copy written for the first
outline, 178.2 um high. When the outline grew by 18 rows the grid script moved
the bump rows to 16.53 um plus steps of 50 um, but the committed points stayed
2.43 um further south on the same M9 straps. The grid script now writes a
complete table (``[power]`` with ``sources.VDD`` and ``sources.VSS``), the
committed signoff/wulfenite_l1d.power.toml is that output, both configurations
include it, ``[[rebuilt]]`` compares it with the flow's output at every
sign-off, and ``make check-power-sources`` compares it in CI after the
floorplan.

The run rebuilt the S5 layout from the same RTL on a replaced machine and ran
the whole sign-off with ``--record``, to record the new goal figure
``die_aspect_ratio`` of the locked limits. The layout came out equal to S5's to
the last digit (setup +44.6 ps at SS, hold +8.42 ps at FF, 656,688 um of
wire, 160.7 mW).

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 684 s
    PASS  ir           2 of 2 items passed, 2723 s
            note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 168 points of power.sources
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL wulfenite_l1d (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, levels, faults, record

=================== ============================ ==========================
figure              S5, points 2.43 um south     S6, points at the bumps
=================== ============================ ==========================
static IR drop      1.96% (13.7 mV)              1.75% (12.2 mV)
die aspect ratio    not a goal                   1.966 (goal 1.9 to 2.1)
=================== ============================ ==========================

The design check failed on one item only: rtl/l1d_pending_loads.sv read as
empty, because the file was being rewritten by the restart work while the
check ran. No verdict of this run is taken as a sign-off. Both drop figures
are estimates, since the SRAMs' power comes from their typical-only model.
The base RTL changed after this run (the way-disable walk fix), so the base
was laid out and signed off again in S8.
