# Stream 5's first stage of the start-of-frame synchronizer, bit 1, under another name in every section
s/gen_stream\\\[5\\\]\.u_ingress\.u_frame_sync\.stage1_q\\\[1\\\]/gen_stream\\[5\\].u_ingress.u_frame_sync.stage1_moved\\[1\\]/g
