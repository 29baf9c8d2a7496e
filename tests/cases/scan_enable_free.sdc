# ----------------------------------------------------------------------------
# scan_enable_free.sdc : engine constraints with scan_en left free
# ----------------------------------------------------------------------------
set ::scan_en_free 1
source constraints/fse_engine.sdc
