# Abstract of the final layout, before antenna areas and pin cut-outs

read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)
