Runs
====

One row per run that reached a stage. Slacks are at the SS corner with 5%
OCV and 35 ps setup uncertainty (hold at FF with 8 ps), from the flow's own
reports unless the row says sign-off. Area is standard-cell area without taps
and fill. A dash means the stage did not produce the figure.

.. csv-table::
   :file: table.csv
   :header-rows: 1

Records of the runs that decided something are in this folder, one file each.

``signoff.csv`` is written by ``signoff run --record`` and holds the figures
of the whole sign-off run of ``final-12``.
