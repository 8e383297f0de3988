# Bad input: the tile's functional constraints with a 40 ps limit on the
# clock path, below the tree's worst slew at the slow corner.
source constraints/tile/func.sdc
set_max_transition 40 -clock_path [all_clocks]
