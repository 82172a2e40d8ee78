# A register left without its reset: the ingress queue count, which in_tready follows
/^ *queue_count <= 2'd0;$/d
