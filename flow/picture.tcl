foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CIE_DEF)

# PLACED LAYOUT
# Single cells show only from about 900 pixels across, in a file of half a
# megabyte, so the picture shows their density instead. The supply grid
# would hide it.
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(CIE_PICTURE)
