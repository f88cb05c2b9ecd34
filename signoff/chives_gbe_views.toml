[[macro]]
name = "gbe_hash"
lef = "build/gbe_hash/flow/results/asap7/gbe_hash/base/gbe_hash.lef"
gds = "build/gbe_hash/flow/results/asap7/gbe_hash/base/6_final.gds"
lib = { slow = "build/gbe_hash/flow/results/asap7/gbe_hash/base/gbe_hash_slow.lib", typical = "build/gbe_hash/flow/results/asap7/gbe_hash/base/gbe_hash_typical.lib", fast = "build/gbe_hash/flow/results/asap7/gbe_hash/base/gbe_hash_fast.lib" }

[[macro]]
name = "gbe_slice"
lef = "build/eco/dispatch_credit/gbe_slice/gbe_slice.lef"
gds = "build/eco/dispatch_credit/gbe_slice/gbe_slice.gds"
lib = { slow = "build/eco/dispatch_credit/gbe_slice/gbe_slice_slow.lib", typical = "build/eco/dispatch_credit/gbe_slice/gbe_slice_typical.lib", fast = "build/eco/dispatch_credit/gbe_slice/gbe_slice_fast.lib" }
