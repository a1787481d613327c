# PORT DRIVERS
# The views are written and checked from the functional constraints without
# the block's port drivers, because the top drives the ports itself and a
# model writer may count a driving cell into every arc of its port, clock
# ports included. set_driving_cell does nothing while that file is read.
set cie_views_sdc_dir [file dirname [file normalize [info script]]]
rename set_driving_cell cie_set_driving_cell
proc set_driving_cell {args} {}
source [file join $cie_views_sdc_dir cie_func.sdc]
rename set_driving_cell {}
rename cie_set_driving_cell set_driving_cell
