# New cells of the ECO off the tiles, into the port fences and into the fences they serve
join_channels
join_fences {input_port output_port}
join_groups
