place_pin -pin_name req_valid -layer M5 -location {87.012 0.1} -pin_size {0.024 0.2} -force_to_die_boundary
