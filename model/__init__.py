# Morbihan-AZC reference model
