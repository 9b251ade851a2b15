# Repair buffers off the tiles, and the port paths' hold buffers into the port fences
join_channels
join_fences {input_port output_port}
