s/offset 4.728 nets {VDD_SW}/offset 9.728 nets {VDD_SW}/
