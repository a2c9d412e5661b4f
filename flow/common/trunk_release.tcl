# TRUNKS RELEASED
vsi_trunks::thaw $::vsi_trunk_nets
