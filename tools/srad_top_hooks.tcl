# srad_top layout hooks (laypnr)

# Leave out the repair's cures of nets that switching neighbours could
# throw. No limit of the specification asks for them, and on the links over
# and between the partitions they added some 2,500 buffers (RSZ-9972) and
# overflowed the channels. The setting is laypnr's own.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}
