f157a438029ac061af01581857aa3cdb  mrc_channel/final.def
394ef783ef1b9816139994abf1e23b6a  mrc_channel/final.gds
83f1ef9324b4a155099f85a329ca0f17  mrc_top/final.def
6e3713a75974125ddea0e4440c644835  mrc_top/final.gds
