# One segment of the VDD_SW currents loses its current field.
1000s/,[^,]*$//
