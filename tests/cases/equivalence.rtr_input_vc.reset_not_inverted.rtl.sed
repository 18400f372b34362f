# The request fields reset to their plain values, though the register holds them inverted.
s/state_stored <= READ_RESET ^ STORED_INVERTED;/state_stored <= READ_RESET;/
