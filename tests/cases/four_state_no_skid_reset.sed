# ingress without the flush reset of its skid count, which sets in_tready
/^      skid_count <= 2'd0;$/d
