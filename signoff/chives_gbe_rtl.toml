[[macro]]
name = "gbe_hash"

[[macro]]
name = "gbe_slice"
