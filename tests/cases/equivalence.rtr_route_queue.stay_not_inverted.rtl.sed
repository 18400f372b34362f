# A queue that keeps its front stores the front's ports plain, though they are read back inverted.
s/state_stored <= state_stay ^ STORED_INVERTED;/state_stored <= state_stay;/
