``6_units.png`` is drawn from ``6_final.odb`` and ``5_congestion.png`` from ``5_1_grt.odb`` of the final build of ``939fc09`` (results equal to release2).
Both were made by ``make gds`` with the picture scripts of the commit that adds this folder, with ``PICTURE_RUN=939fc09``.
