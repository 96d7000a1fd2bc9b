lanes=3 refine_cycles=46385 limit=48000 prep_cycles=5232 measurement_cycles=6144
lanes=4 refine_cycles=33883 limit=36000 prep_cycles=3892 measurement_cycles=6144
lanes=5 refine_cycles=27633 limit=28800 prep_cycles=3892 measurement_cycles=6144
