# Slew repair's buffers off the tiles, into the channels beside them
join_channels
