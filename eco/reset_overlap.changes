# Instances whose inputs eco/reset_overlap.patch changes without reading its new register, each with its changed
# pins. A pattern is matched against the synthesized name without its $ suffix, and * is the only wildcard. The
# registers, clock gates and macro pins that read the new register (flush_control's request_armed) are found by the
# patch script. The entry macros' read address and the prefetch clock gates' enables keep their logic.

# descriptor_store.sv, READ POINTER: read_pointer and read_gray take write_seen and write_gray_seen on flush_load
u_descriptor_store.read_pointer[*] D
u_descriptor_store.read_gray[*] D

# descriptor_store.sv, FETCH POINTER: fetch_pointer and fetch_gray take them too, ahead of a fetch
u_descriptor_store.fetch_pointer[*] D
u_descriptor_store.fetch_gray[*] D

# descriptor_store.sv, PREFETCH FIFO: rst_n also falls on flush_load
u_descriptor_store.u_prefetch.write_slot[*] D
u_descriptor_store.u_prefetch.read_slot[*] D
u_descriptor_store.u_prefetch.count[*] D

# egress_reader.sv: buffer_read_pointer takes read_position on flush_load
u_egress_reader.buffer_read_pointer[*] D
