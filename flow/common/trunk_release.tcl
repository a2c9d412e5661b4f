# TRUNKS RELEASED
vsi_trunks::thaw $::vsi_trunk_nets
read_guides $::vsi_trunk_guides
