# Made by eco/overrange/release_digest.py from build/ec_channel/final.def build/ec_channel/final.gds build/dahlgren_ec/final.def build/dahlgren_ec/final.gds and the kit's sg13g2.lyp; remake it with 'make overrange-digest-record'
ec_channel placement 278dc36b2b1e45c5435c6b3c6becb1e5cb4a2b5c709862c7351b48263a942548 64633
ec_channel base_layers ea9e9408fdc9fc2ac6436db57008e9387ceb559745c876e20d8a5033ecdea99b 5844
dahlgren_ec placement 74cc569a24f60b9ea2b624ca963b4d35f7683d3dd27864482227d3f817cc6d69 70124
dahlgren_ec base_layers e6375887c06bf7351b9175ee9e95f2653092d89d7e2b6d48c38266713a1663ef 5932
