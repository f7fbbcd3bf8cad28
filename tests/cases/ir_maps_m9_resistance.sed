# The M9 sheet resistance of the VDD_SW deck is raised from 0.401 to 0.501 ohm per square.
s/"M9" "0.401"/"M9" "0.501"/
