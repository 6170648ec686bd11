# Tile constraints, scan shift mode

set tile_mode shift
source [file join [file dirname [info script]] bary_tile.sdc]
