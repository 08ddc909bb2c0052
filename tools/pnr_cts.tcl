# No cures against switching neighbours: no limit asks for them, and on a die this size they add thousands of buffers
set_signoff_parts -noise_cures 0
