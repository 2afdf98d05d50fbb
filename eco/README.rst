ECO 1 (release 1.2)
===================

The metal-only change that made release 1.2 from release 1.1's layout: the
register change of the interface specification's release 1.2 (``IRQ_SET``,
read-clear counters), as RTL and bench patches (``rtl.patch``,
``test.patch``), the patched copy's synthesis settings (``design.json``), the
make rules (``eco1.mk``), the cone copy and routing (``eco1.tcl``,
``eco_route.tcl``), its cone repair (``eco1_repair.tcl``) and the map of
changed cells (``eco1_map.py``).

Release 2.0 holds the change in its RTL and is laid out anew, so its build
and CI use none of these files, and the Makefile does not include
``eco1.mk``. They run at commit 0a59b12, whose Makefile includes it, with
``make eco1-signoff`` on release 1.1's routed database; the sign-off settings,
views and checks that they use (``signoff/monteria_eq_eco1.toml``,
``views/eco1``, ``scripts/check_registers.py``) are in that commit.
