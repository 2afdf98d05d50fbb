Excerpts of run rel3, the release 1.1 build: a clean clone of the repository
built with ``make views`` (flow ``9fe1a4b``) and signed off with ``make signoff
SIGNOFF_FLAGS=--record`` at ``cc3e4b2``. ``units.png`` and ``congestion.png`` are
the flow's own pictures (``flow/unit_map.py``, ``flow/congestion_map.py``) of
that build, ``make_signoff.txt`` the sign-off verdicts, ``eco.txt`` the lines
that each ECO round printed, and ``trunk.txt``, ``clock_tree.txt`` and
``idle_ratio.txt`` the own reports (the trunk report cut after its layer table).
