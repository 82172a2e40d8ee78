# The read side clears read_gray in its own reset, on the edge that clears fab_active
s/assign gray_clear = !core_active_sync || !core_echo_sync;/assign gray_clear = rst || !core_active_sync || !core_echo_sync;/
