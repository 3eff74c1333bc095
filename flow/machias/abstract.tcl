set build build/machias
read_db $build/6_final.odb

# every layer is blocked over the block but for its pins, the supply straps among them
file mkdir $build/block
write_abstract_lef -bloat_occupied_layers $build/block/machias.lef
