s/assign write_ready = write_timer_ready \&\& !write_held;/assign write_ready = write_timer_ready;/
