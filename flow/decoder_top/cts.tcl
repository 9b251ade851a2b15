# Hold buffers of the port paths into the port fences
join_fences {input_port output_port}
