# PORT DRIVERS
# The shift-mode views are written without the block's port drivers, for the
# reason that the functional views give: a model writer may count a driving
# cell into every arc of its port. set_driving_cell does nothing while the
# shift constraints are read.
set cie_views_sdc_dir [file dirname [file normalize [info script]]]
rename set_driving_cell cie_set_driving_cell
proc set_driving_cell {args} {}
source [file join $cie_views_sdc_dir cie_shift.sdc]
rename set_driving_cell {}
rename cie_set_driving_cell set_driving_cell
