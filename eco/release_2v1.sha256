8e9011ebcc6f4c4a86c7c4bdbf98281cb87b3ac66f8f46b9d36e9acd80e7b37b  6_final.def
336240b0e87602da1e3d51d74c15c617cca2f011468b9e4b0f1ddea998bc8d58  6_final.v
