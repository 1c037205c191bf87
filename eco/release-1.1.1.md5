451f8bf3749305782ddf9f3fcfc245ae  mrc_channel/final.def
e361047122f8ed643bd82f699f54b8f6  mrc_channel/final.gds
53c941150418b345cd9de89874cb5e6f  mrc_top/final.def
49d23913ba4c11ee91aca71d7607207e  mrc_top/final.gds
