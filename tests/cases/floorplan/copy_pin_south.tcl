# One copy pin on the south edge
place_pin -pin_name {copy_data[3]} -layer M5 -location {40.0 0.0} -pin_size {0.024 0.084} -force_to_die_boundary
