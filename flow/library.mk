# STANDARD-CELL LIBERTY
# Every flow stage, sign-off script and view of both levels reads the standard cells from this
# folder: the installed kit's own Liberty, revision 0.1.4.
PDK_ROOT ?= /opt/pdk
STDCELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export STDCELL_LIB_DIR
STDCELL_REVISION = grep -H -m1 'revision' $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
