# Repair buffers off the tiles, the port paths' hold buffers into the port fences, and buffers inside a fence into it
join_channels
join_fences {input_port output_port}
join_groups
