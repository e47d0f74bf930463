# Router settings of the top

# The router's repair cures nets into and over hardened blocks, and long nets,
# against switching neighbours by default. The sign-off times no crosstalk and
# no limit asks for these cures, which took 9,771 buffers in 8,100 nets at the
# top of release 1.2, so only slew, load and timing are repaired.
set_signoff_parts -noise_cures 0
