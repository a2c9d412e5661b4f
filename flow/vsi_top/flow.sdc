# The flow reads the functional SDC with both test controls left free, so that repair buffers the scan_en and
# scan_mode nets (2,765 scan_en loads at the top) and the shift paths get hold repair. Sign-off holds them by
# case analysis.
rename set_case_analysis mode_set_case_analysis
proc set_case_analysis {args} {}
source $::env(VSI_SDC_FILE)
rename set_case_analysis {}
rename mode_set_case_analysis set_case_analysis
