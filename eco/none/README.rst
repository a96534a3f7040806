No change
=========

This ECO holds no patch. It runs the metal-only flow end to end on a
release database, and its result must equal the start database in every
cell and place.
