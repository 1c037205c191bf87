# Bad metal patch: a rewire, then a new buffer and a moved gate

metal_rewire _19914_ B _02292_
set block [[[ord::get_db] getChip] getBlock]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] meco_fault_buffer]
[$block findInst _19914_] setLocation 1000800 763560
