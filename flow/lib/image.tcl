source flow/stlb/setup.tcl
read_db $build_dir/3_place.odb

# The grid hides the cells at this scale.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 900 $build_dir/reports/3_place.png
