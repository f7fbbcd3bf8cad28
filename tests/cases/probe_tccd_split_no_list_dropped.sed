s/if (nearest < 0) return HOLD_NO_LIST;/if (nearest < 0) return NUM_HOLDS;/
