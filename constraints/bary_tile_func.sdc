# Tile constraints, functional mode

set tile_mode func
source [file join [file dirname [info script]] bary_tile.sdc]
