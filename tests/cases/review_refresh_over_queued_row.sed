s/(~bank_has_open & (bank_has_waiting | refresh_hold))/((~bank_has_open \& bank_has_waiting) | refresh_hold)/
