9ac4950296f7e1b2c8eed34777b6d4e2  mrc_channel/final.def
e46893c98650dd48f06ad2b7fc2edd00  mrc_channel/final.gds
f4dee86a3dcdb39c42f461f64fd6c9d5  mrc_top/final.def
2614c867781dd344bdd54410d6c3db4d  mrc_top/final.gds
