# Slew repair's buffers off the tiles into the channels beside them, and those inside a fence into it
join_channels
join_groups
