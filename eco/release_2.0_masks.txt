# Written by scripts/mask_digest.py write from build/flow/final.gds and build/flow/final.def; do not edit.
top pucch_det
def_sha256 c7597ee7215d382ee9dd3e7e6e55f29e70e06d12d848563885f7b8f7eeeca3a5
components 334447 5c2897411a4639b43e06c9d5fe2d9493317da84bd4ac6bde7e1b428f55058169
layer 1/0 93179e43d57ab9c273ba6d91cc7b9b04cff7e0fd3cfbb01f81aa72de9b46270d well drawing
layer 1/251 475d9e43ec88f4c99728999b220d013057618528d38969c8e944c3e79f6eef3a well pin
layer 2/0 30b086a4b1244385e5b062ccba3078e189eca640a24b5d6bc1b3be28a1ad1401 fin drawing
layer 3/251 430f2232e11fb9018d03693681b41a981338138cb56ec235a675337c479e40b6 P_SUB pin
layer 7/0 e3e909d3aa9fb7836eaa4fa00e65318c800203eb8e5e625807a23748f6b280aa Gate drawing
layer 10/0 d956ce89637aaeceed360550b74194665b1bff898edda82d9ca367474ecdc506 GCut drawing
layer 11/0 a0b68a793ab8ac81333c52025e164a93e9cc0fca4b95c89361771ba87db671d1 Active drawing
layer 12/0 93b47b54c9e17875bd4fe4b86933e37f7c0f3f3696a3cb72f87b651deb9eaa2a Nselect drawing
layer 13/0 1094107c14c1ed23ee24df6f600bdeb642e3a2f171a7826193ef7e71ea8de7f3 Pselect drawing
layer 16/0 063f8021bcb92c72d340a686de97a834b2ab2e70931e07896654cd0a7b3f135a LIG drawing
layer 17/0 e4b7f69c91c0007c106a73e17739c65f85ed709a3dc7ced7c2667fc9af8da6a8 LISD drawing
layer 18/0 ee4eededffca9d1d93cf9a63fbe440bdd34112fa18f59b758cfec707f867ab36 V0 drawing
layer 19/0 f537b0980747135b06b8fa95ad5764d975a7aec340e547ad143af6fc277d8826 M1 drawing
layer 19/251 960a1d3477908efdfba582d5fe1f6b07db588c56b1455d1d717432a01114b652 M1 pin
layer 20/0 03d2cbbd2504731fc9e9332483e927cb5732d619b86d69d6703bd71e79f28bd1 M2 drawing
layer 20/251 690ff1f326bab4dc276c3754359f8957de5432d4597fa524ceffdecddf005d01 M2 pin
layer 21/0 5ef6b29f485f32068f20c30988d1d3d785e2aececbec113ed7e32c6607a78276 V1 drawing
layer 25/0 b72b076ee7b0e052a1ea5b77abdd6f65716de62066a90d4f39e97e3708567b89 V2 drawing
layer 30/0 fd37cd2816cc56d6a62c647452881a2fb7e991f72bcdcbbac5a553b22b2f45f3 M3 drawing
layer 31/0 95ac4de271cd0fad210873f17d197c4a1bb4276f6b894a57f092d5f874ffd945 unnamed
layer 35/0 7f3def9d4ca1f8dd0388cc61735a52ba22697b378334897da65659f5a4ca8b14 V3 drawing
layer 40/0 9c95770be259fcfbbe272327c7b29d43755e05de4f2fd080d3c19158f1f0e679 M4 drawing
layer 45/0 ce649e7af61758dc4c5db0c1480a2a32fb7abb84eb7184a2bb86eac0121c8d92 V4 drawing
layer 50/0 5ff16d658f1b28b8eaf0cdd1cef44136af22da617ffa066e057c514f2bc63dae M5 drawing
layer 50/2 b65cac8f4cc0bf6a6b4eda37b7743afa5ae1f808ebf3f9b792e65be74479d119 M5 label
layer 50/251 1e637b7c1c8c658914df0859620575068247427c46e86d6bf3ea5dd70348ba4f M5 pin
layer 55/0 f45c0b9469c4af3bfa131c496d92dff536516432af309e1625ea825b462f0739 V5 drawing
layer 60/0 4d5e9f0af5bffdc0a894ea2072c3b8714162614524d9f05b85f9aa0009698405 M6 drawing
layer 65/0 9ff88a78a86774a946771c1961c495603d09297852508383b1b1e2a8e1568b74 V6 drawing
layer 70/0 8b4e31b478a7781e9020a3f25a58447016160a933417848b184ae05448818195 M7 drawing
layer 75/0 9668801cd1c3b40635abd50cfbe0117960e5c26dccd4654843a86c9210bdc55a V7 drawing
layer 80/0 bb6b72bb2112f5d97cb914d038a77e2b6b908b0b6984cc7fddb9386090baefe3 M8 drawing
layer 80/2 1f252bbc29db0f1648df2c5db78c6a223175754ec195d8872549bbfa61330e49 M8 label
layer 80/251 0d710ffd91418e50552fe65379d282e27b6440629d05687e9e9cd002d2e2392b M8 pin
layer 85/0 bd2916561b913f5e79d17c1cfb618f553e02e4194a5ec1eb818d1ced70315d54 V8 drawing
layer 88/0 e01620a375ec84ded7b4c7f8bbc185eb7aee38cccb7c2d9501e22c113cad645e SDT drawing
layer 90/0 33134f063d34e4a506c50d04a45e7f3712640549348803bdb3adef699b934ace M9 drawing
layer 90/2 529cda9b63d4aaf7079ab8f817f379c95f27b567cc0ad4300ffa06b6b17420ca M9 label
layer 90/251 2af53c36d96b9e7e1aea42c049995c75315922266f962e5a3ef7adf7489ff8dd M9 pin
layer 97/0 5cbe7d61057668545779d1d6a5d089b20617a007f039ba7d1e96806995efc6ec SLVT drawing
layer 98/0 77b6fed71b5c27a68d78e16de4f3fe6b93c079e06764abe7d110b1cbdb6133b2 LVT drawing
layer 100/0 d4757c3820d28ffae4f2b3448ac4881d99d819e8579e6664efa732357150fa9e BOUNDARY drawing
layer 235/0 148e458293556eb290e5761103ffefd2e2b96c2d6f2f987d99e459fa8d589a7c unnamed
