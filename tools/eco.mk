# ECO REPAIR
# The router's repair would otherwise move cells of the base for shorter wires, place a crowded die
# again behind the tree, and rebuild cones of logic, none of which a frozen layout allows.
ECO_REPAIR_OPTIONS := -skip_cell_moves -skip_placing_again -skip_remap
