[[macro]]
name = "gbe_hash"
lef = "build/gbe_hash/flow/results/asap7/gbe_hash/base/gbe_hash.lef"
gds = "build/gbe_hash/flow/results/asap7/gbe_hash/base/6_final.gds"
lib = { slow = "build/gbe_hash/flow/results/asap7/gbe_hash/base/gbe_hash_slow.lib", typical = "build/gbe_hash/flow/results/asap7/gbe_hash/base/gbe_hash_typical.lib", fast = "build/gbe_hash/flow/results/asap7/gbe_hash/base/gbe_hash_fast.lib" }

[[macro]]
name = "gbe_slice"
lef = "$slice_views/gbe_slice.lef"
gds = "$slice_views/gbe_slice.gds"
lib = { slow = "$slice_views/gbe_slice_slow.lib", typical = "$slice_views/gbe_slice_typical.lib", fast = "$slice_views/gbe_slice_fast.lib" }
